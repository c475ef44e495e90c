# Metal-only change list of correlator_core, applied to the base by the
# metal-only ECO stage (flow/make/metal_eco.mk)

# REVIEW ROW C21
# A buf_2 after a strip's reset delay cells drives the strip's core_rst_n,
# the driver that the strip's constraints assume for that pin. In the base
# every strip takes delay cells from the reset floor at ff: u_strip0 two,
# u_strip1 three, u_strip2 two and u_strip3 one. The buffer is fed by the
# last delay that the strip keeps; each net named below is the one that the
# base gives that delay's output. The stage stops if the base has no net of
# that name.
#
# u_strip1 and u_strip2 each leave one delay out of the path: with all of
# them and the buffer, u_strip1's reset reached its pin 7.465 ns after the
# clock at ss against the strip's 7.0 ns budget, and u_strip2's 6.956 ns,
# while at ff both kept more than 0.98 ns over their 0.85 ns hold floor (make
# port-budgets on the build of bafacd5). u_strip2's last delay is left out,
# and keeps its input. u_strip1's middle delay is left out instead, and its
# last delay takes the first one's output: with its last delay left out, the
# second delay's net ran 177 um to the nearest spare buf_2 and broke the
# antenna rule (FLW-0323), where the last delay's net to that spare does not.
# A delay that is left out loses its output net.
cell reset_driver0 buf_2
net u_strip0_reset_eco_driver_out
disconnect u_strip0/core_rst_n
connect reset_driver0/A u_strip0_reset_eco_delay_1_out
connect reset_driver0/X u_strip0_reset_eco_driver_out
connect u_strip0/core_rst_n u_strip0_reset_eco_driver_out

cell reset_driver1 buf_2
net u_strip1_reset_eco_driver_out
disconnect u_strip1/core_rst_n
disconnect u_strip1_reset_eco_delay_1/X
disconnect u_strip1_reset_eco_delay_2/A
connect u_strip1_reset_eco_delay_2/A u_strip1_reset_eco_delay_0_out
connect reset_driver1/A u_strip1_reset_eco_delay_2_out
connect reset_driver1/X u_strip1_reset_eco_driver_out
connect u_strip1/core_rst_n u_strip1_reset_eco_driver_out

cell reset_driver2 buf_2
net u_strip2_reset_eco_driver_out
disconnect u_strip2/core_rst_n
disconnect u_strip2_reset_eco_delay_1/X
connect reset_driver2/A u_strip2_reset_eco_delay_0_out
connect reset_driver2/X u_strip2_reset_eco_driver_out
connect u_strip2/core_rst_n u_strip2_reset_eco_driver_out

cell reset_driver3 buf_2
net u_strip3_reset_eco_driver_out
disconnect u_strip3/core_rst_n
connect reset_driver3/A u_strip3_reset_eco_delay_0_out
connect reset_driver3/X u_strip3_reset_eco_driver_out
connect u_strip3/core_rst_n u_strip3_reset_eco_driver_out

# ROOM BESIDE THE SPARES
# Routed with every other net held, the tie nets of the spares that
# reset_driver1 and reset_driver3 take (spare_g020_lo and spare_g023_lo) end
# too close to net2839 and net6160 on met1 beside the spares' pins. Those two
# nets are routed again with the changed nets.
route net2839
route net6160
