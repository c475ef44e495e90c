"""Write a small top DEF and partition DEF for the flat antenna check's tests.

The partition has an input pin a, wired on met2 to a buffer's gate, and an
output pin z driven by a buffer. The top wires a stub of --top-stub um of met2
to a, and joins z to a buffer's gate 142.6 um away on met2. With --driver
high the partition joins z's driver only through met3, so the met2 that the
top's gate sees has no diffusion until met3 is made.
"""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--top-stub", type=float, required=True)
parser.add_argument("--driver", choices=("low", "high"), required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--partition", required=True)
options = parser.parse_args()

HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN {name} ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {w} {h} ) ;
"""
BUF = "sky130_fd_sc_hd__buf_1"
if options.driver == "low":
    z_wiring = "met2 ( 101205 49500 ) ( 101205 12040 ) M1M2_PR NEW met1 ( 101205 12040 ) L1M1_PR"
else:
    z_wiring = ("met1 ( 101205 12040 ) L1M1_PR NEW met1 ( 101205 12040 ) M1M2_PR "
                "NEW met2 ( 101205 12040 ) ( 101205 13000 ) M2M3_PR "
                "NEW met3 ( 101205 13000 ) ( 101205 40000 ) M2M3_PR "
                "NEW met2 ( 101205 40000 ) ( 101205 49500 )")
with open(options.partition, "w") as out:
    out.write(HEAD.format(name="part", w=200000, h=50000))
    out.write(f"COMPONENTS 2 ;\n- b_in {BUF} + PLACED ( 10000 10880 ) N ;\n- b_out {BUF} + PLACED ( 100000 10880 ) N ;\n"
              "END COMPONENTS\n")
    out.write("PINS 2 ;\n"
              "- a + NET a + DIRECTION INPUT + USE SIGNAL\n  + PORT\n    + LAYER met2 ( -70 -500 ) ( 70 500 )\n"
              "    + PLACED ( 10275 49500 ) N ;\n"
              "- z + NET z + DIRECTION OUTPUT + USE SIGNAL\n  + PORT\n    + LAYER met2 ( -70 -500 ) ( 70 500 )\n"
              "    + PLACED ( 101205 49500 ) N ;\n"
              "END PINS\n")
    out.write("NETS 2 ;\n"
              "- a ( PIN a ) ( b_in A ) + USE SIGNAL\n"
              "  + ROUTED met2 ( 10275 49500 ) ( 10275 12050 ) M1M2_PR\n  NEW met1 ( 10275 12050 ) L1M1_PR ;\n"
              f"- z ( PIN z ) ( b_out X ) + USE SIGNAL\n  + ROUTED {z_wiring} ;\n"
              "END NETS\nEND DESIGN\n")
stub_end = 50000 + int(round(options.top_stub * 1000))
with open(options.top, "w") as out:
    out.write(HEAD.format(name="top", w=300000, h=300000))
    out.write(f"COMPONENTS 2 ;\n- u_p part + FIXED ( 0 0 ) N ;\n- g1 {BUF} + PLACED ( 10000 100000 ) N ;\n"
              "END COMPONENTS\nPINS 0 ;\nEND PINS\n")
    out.write("NETS 2 ;\n"
              f"- n_in ( u_p a ) + USE SIGNAL\n  + ROUTED met2 ( 10275 49500 ) ( 10275 {stub_end} ) ;\n"
              "- n_out ( u_p z ) ( g1 A ) + USE SIGNAL\n"
              "  + ROUTED met2 ( 101205 49500 ) ( 101205 101170 ) ( 10275 * ) M1M2_PR\n"
              "  NEW met1 ( 10275 101170 ) L1M1_PR ;\n"
              "END NETS\nEND DESIGN\n")
