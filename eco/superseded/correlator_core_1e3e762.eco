# Superseded: the change list of the build of 1e3e762 (release 1.3.1
# candidate), kept for that base only. It runs at 1e3e762, whose base
# gives u_strip1 alone reset delay cells; no build or CI reads it.
#
# Metal-only change list of correlator_core, applied to the base by the
# metal-only ECO stage (flow/make/metal_eco.mk)

# REVIEW ROW C21
# A buf_2 after a strip's reset delay cells drives the strip's core_rst_n,
# the driver that the strip's constraints assume for that pin, and the last
# delay cell then drives the buffer alone. In the base only u_strip1 takes
# delay cells (two); the other strips' pins are driven by buf_4 and buf_6
# cells. The stage stops if the base names the delay's net otherwise.
cell reset_driver1 buf_2
net u_strip1_reset_eco_driver_out
disconnect u_strip1/core_rst_n
connect reset_driver1/A u_strip1_reset_eco_delay_1_out
connect reset_driver1/X u_strip1_reset_eco_driver_out
connect u_strip1/core_rst_n u_strip1_reset_eco_driver_out
