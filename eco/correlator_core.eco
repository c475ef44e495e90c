# Metal-only change list of correlator_core, applied to the base by the
# metal-only ECO stage (flow/make/metal_eco.mk)

# REVIEW ROW C21
# A buf_2 after a strip's reset delay cells drives the strip's core_rst_n,
# the driver that the strip's constraints assume for that pin, and the last
# delay cell then drives the buffer alone. In the base every strip takes
# delay cells: u_strip0 two, u_strip1 three, u_strip2 two and u_strip3 one,
# so each net named below is the one that the base gives the strip's pin.
# The stage stops if the base has no net of that name.
cell reset_driver0 buf_2
net u_strip0_reset_eco_driver_out
disconnect u_strip0/core_rst_n
connect reset_driver0/A u_strip0_reset_eco_delay_1_out
connect reset_driver0/X u_strip0_reset_eco_driver_out
connect u_strip0/core_rst_n u_strip0_reset_eco_driver_out

cell reset_driver1 buf_2
net u_strip1_reset_eco_driver_out
disconnect u_strip1/core_rst_n
connect reset_driver1/A u_strip1_reset_eco_delay_2_out
connect reset_driver1/X u_strip1_reset_eco_driver_out
connect u_strip1/core_rst_n u_strip1_reset_eco_driver_out

cell reset_driver2 buf_2
net u_strip2_reset_eco_driver_out
disconnect u_strip2/core_rst_n
connect reset_driver2/A u_strip2_reset_eco_delay_1_out
connect reset_driver2/X u_strip2_reset_eco_driver_out
connect u_strip2/core_rst_n u_strip2_reset_eco_driver_out

cell reset_driver3 buf_2
net u_strip3_reset_eco_driver_out
disconnect u_strip3/core_rst_n
connect reset_driver3/A u_strip3_reset_eco_delay_0_out
connect reset_driver3/X u_strip3_reset_eco_driver_out
connect u_strip3/core_rst_n u_strip3_reset_eco_driver_out
