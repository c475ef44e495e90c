# Bellinghamite-XC correlator core

Bellinghamite-XC is a 16-input folded systolic cross-correlator core for one
80 MHz sub-band of a radio-telescope correlator ASIC, which carries four of
them. Eight dual-polarization stations deliver 2-bit complex samples. Each
station is delayed by 0 to 500 samples in its own 256x32 SRAM, and the sixteen
inputs feed a folded 8 x 17 grid of complex multiply-accumulate cells, 136
products a cycle. At each block boundary the 136 sums leave through shadow
chains and a 64-bit valid/ready output. The grid is built from four copies of
one hardened partition, `correlator_strip`, under the top `correlator_core`,
in sky130hd at 80 MHz.

![Routed top level of release 1.3: eight SRAMs in the west, four routed strips stacked in the east](runs/correlator_core_route_7ba659b.png)

Release 1.3 (b55faec) gives both levels spare cells and ends the top's build
with a metal-only ECO on its signed-off base (doc/eco.rst). In "the build of
7ba659b" (runs/release_build_13.rst) the strip with 336 spare cells gives
SIGNOFF PASS (29 checks, `--record`), and the top's ECO design gives SIGNOFF
PASS (32 checks, `frozen` against the base, `rebuilt` and `levels`
included, `--record`); the base-layer check, the DEF comparison and the
project's checks across both levels pass. The change list takes 2 of the
top's 510 spare cells: a `buf_2` that drives `u_strip1`'s `core_rst_n`
(review row C21) and a `buf_8` that takes two registers off a 440 um clock
leaf (review row C24), without which the base fails the sign-off's `clocks`
check. A clean checkout of b55faec, with the lock beside it, an empty HOME
and without `--record`, ran `make signoff THREADS=6`: it exited 0 in 3 h
33 min (sharing the machine with another build), with SIGNOFF PASS at both
levels inside make (strip 30 checks, top 33, `lock`, `rebuilt`, `record`,
`frozen` and `levels` included), the project's checks passing and every
1.3 figure reproduced. `signoff run --release` on that build passed at both levels (strip 30
checks, top 33).
The 1.3 figures are in the release notes and in the second table below; the
first table keeps release 1.2's.

Release 1.3.1, a candidate at 1e3e762, splits in the flow the clock leaf
that 1.3 fixes by ECO: the tree step now splits a leaf whose registers
spread over more than 300 um, so the base passes the sign-off on its own,
`clocks` included, and the change list holds C21's buffer alone. Its top
was built again from the clock tree stage ("the build of 1e3e762",
runs/release_build_13.rst, picture runs/correlator_core_route_1e3e762.png),
and the ECO design gives SIGNOFF PASS (31 checks, `--record`, with the clock
tree frozen against the base too). No clean `make signoff` of 1e3e762 has
run to its end yet, so release 1.3 stays current.

Release 1.2 gives area back at the top with the same RTL and the same strip.
The top's outline is sized from what crosses each SRAM channel and band
(doc/plan.rst, Top outline), and its die goes from 2,764.60 x 1,928.48 um
(release 1.1, now superseded) to 2,645.00 x 1,863.20 um, 4,928,164 um2
against the goal of 4,950,000. In "the build of 1e7440c" (runs/release_build_12.rst)
both levels give SIGNOFF PASS (`correlator_core` with 30 checks, `rebuilt`
included, `correlator_strip` with 29), the project's checks across both
levels pass, and every strip port group is within its budget at the top.
Release 1.2 is 8d84780, the commit that holds the views of the build of
1e7440c. A clean checkout of 8d84780, with the lock beside it, ran `make
signoff THREADS=6` without `--record`: SIGNOFF PASS at both levels inside
make, `correlator_strip` with 30 checks and `correlator_core` with 32,
`lock`, `rebuilt` and `record` included, and the project's checks passed.
Its final netlist and DEF equal the build of 1e7440c's byte for byte.
`signoff run --release` on that clean build passed at both levels (strip 30
checks, top 32). The commits after 8d84780 change records, documents and
the reason text of one signoff/pending row, no build input
(runs/release_build_12.rst). An earlier clean build, of 4174361,
failed `rebuilt` at the top, since the ECO rounds then listed the clock
branches by memory address; 1e7440c lists them by name. Release 1.1
(6912f45) stays buildable from its commit; a clean `make signoff` of it
passed at both levels. A second clean build of release 1.2's build inputs,
of f7d4e23 with the lock beside it and without `--record`, alone on a
15-core machine, exited 0 in 1 h 47 min with SIGNOFF PASS at both levels
(strip 30 checks, top 32, `lock`, `rebuilt` and `record` included), passed
the project's checks and reproduced every figure below. The release notes
are doc/release.rst, with the power split of both levels.

The placed top and its global-route congestion on the placement are
runs/correlator_core_place_d442f40.png and
runs/correlator_core_congestion_d442f40.png, from the build of d442f40, whose
placement and routes up to the ECO rounds the build of 1e7440c keeps.

## Targets and results

Every figure names the run that made it and the commit it ran on. Figures at
placement use ideal clocks, and figures through an SRAM rest on its
typical-only model, so both are estimates. "Top sign-off" is `signoff run
signoff/correlator_core.toml --record` (signoff 1.6d) on the build of 1e7440c,
recorded in runs/signoff.csv and runs/release_build_12.rst, where the project's
checks ran too; "strip sign-off" is the strip's run on the strip of the build
of 537e51a, which release 1.2 keeps unchanged.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Complex MACs per cycle | 136 | 136 | `signoff` bench, `test=workload,seed=1` | 931de6c, again at 537e51a |
| Last visibility after last sample, `vis_ready` high | at most 180 cycles | 157 cycles | `signoff` bench, `test=workload,seed=1` | 931de6c, again at 537e51a |
| MBIST run time | at most 4,000 cycles | 2,566 cycles | `signoff` bench, `test=mbist,seed=5` | 931de6c, again at 537e51a |
| Cells at first synthesis | about 85,500 | 86,101 at `ACC_WIDTH` 28 | runs/cells.rst | 931de6c |
| Strip sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, setup +1.374 ns, hold +0.080 ns at ff, 23.1 mW; also with `--release` (30 checks, `record` included) | strip sign-off | 537e51a, again at e3392b8 and in the clean builds of 4174361 and 8d84780 (30 checks with `lock`; `--release` 30) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `rebuilt` included (the build's own views; `lock` not applicable in that checkout); also with `--release` on the same build (31 checks, `record` included). The clean build of 8d84780: SIGNOFF PASS, 32 checks with `lock`, `rebuilt` and `record`; `--release` 32. The clean build of 4174361 failed `rebuilt` (its own ECO route order), with `record` passing | top sign-off | 1e7440c; clean build of 8d84780 |
| Top die area | at most 4,950,000 um2 (goal) | 2,645.00 x 1,863.20 um, 4,928,164 um2 (release 1.1: 5,331,476) | top sign-off, `goals` | 1e7440c |
| Top standard-cell utilization | (figure) | 15.3% of the row area with taps, 13.5% logic alone (release 1.1: 12.4%) | `scripts/core_utilization.py` | 1e7440c |
| Global route overflow before detailed routing | 0 | 0 after the repair route, 8 after the antenna rounds, 4 at the start of detailed routing | top global route stage | 1e7440c |
| Top setup and hold, every mode, ss/tt/ff | met | setup +0.956 ns (ss), hold +0.198 ns (ff) | top sign-off | 1e7440c |
| Top DRC, LVS, antennas, routing | clean | clean, strips and SRAMs as black boxes | top sign-off | 1e7440c |
| Top slew and capacitance | Liberty and SDC limits | none over, every mode and corner that the check reads | top sign-off | 1e7440c |
| Registers on port paths | within 0.5 ns of the mean | 0.418 ns at ss (the `vis_*` flops, early on purpose) | top sign-off | 1e7440c |
| Clock pin slew at tt | at most 150 ps | 118.7 ps, none over | top sign-off | 1e7440c |
| Clock insertion delay across both levels | at most 6.0 ns | 4.493 ns at ss, 1.667 ns at ff | `make check-clocks` | 1e7440c |
| Clock skew across both levels | at most 0.8 ns | 0.718 ns at ss, 0.245 ns at ff; the second round's trim did not act (0.662 ns before it, on the top's sinks) | `make check-clocks` | 1e7440c |
| `vis_*` output flop insertion at ss | at most 4.2 ns | 3.774 to 3.854 ns | `make check-clocks` | 1e7440c |
| Flat timing across both levels | met, stream paths by name | met in func, shift and mbist at ss and ff on the joined SPEF (setup +0.825 ns at ss, hold +0.080 ns at ff, inside a strip); stream paths by name in the record | `make flat-timing`, runs/reports_1e7440c/flat_timing_record.rst | 1e7440c |
| Strip port budgets at the top | every group within its budget | every group of `func`, `shift` and `mbist` within its budget; smallest margins `dump_data` setup +0.377 ns at ss, `down_out_` hold +0.142 ns at ff, `core_rst_n` hold +0.714 ns over its 0.85 ns floor at ff | `make port-budgets`, runs/reports_1e7440c/port_budgets.rst | 1e7440c |
| Scan chains | 20, lengths within 10%, flushed | 20 chains of 1,068 to 1,069 flops (0.09%), each flushed on the final netlists | `make check-scan` | 1e7440c |
| Static IR drop | within 3% per rail | 0.064% (VPWR) and 0.063% (VGND) across both levels, each with ideal supplies at its pins | top and strip sign-off, `make check-ir` | 1e7440c |
| Top power | (figure) | 211.6 mW at tt on `test=workload,seed=1`, the strips at 23.1 mW each | top sign-off | 1e7440c |
| Mutants caught, all and control | bars of the sign-off | core 29 of 30 and 20 of 20, strip 30 of 30 and 20 of 20 | `signoff` mutants on each level | 1e7440c (core), 537e51a (strip) |
| Line and branch coverage | 90% | core 98.6% and 97.9%, strip 100% and 100% | `signoff` coverage on each level, in CI | 1e7440c |
| Channels between strips | at most 30 um | 29.92 um | `scripts/check_floorplan.py` | 1e7440c |
| SRAM channels on pinned faces | each at least its derived width (plan, Top outline) | every face at or above its setting (smallest margin 0.00 um, the 30 um east face) | `scripts/check_floorplan.py` | 1e7440c |

Release 1.3 (b55faec), the build of 7ba659b with its metal-only ECO,
reproduced by the clean build of b55faec:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Strip sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, setup +1.347 ns, hold +0.077 ns at ff, 22.95 mW, with 336 spare cells | strip sign-off, `--record` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 checks, `frozen` (base layers, pins, pin order, outline against the base) included; the base alone fails `clocks` on five clock pins (review row C24) | top sign-off on 6_final and on 6_base |
| Metal-only ECO against the base | base layers unchanged, no cell moved | base-layer check PASS (30 layers, 37,449,692 shapes); DEF comparison PASS, 0 cells added, removed or moved, 7 nets rerouted | `make check-metal-eco` |
| Top die area | at most 4,950,000 um2 (goal) | 2,655.12 x 1,863.20 um, 4,947,020 um2 | top sign-off, `goals` |
| Spare cells | (plan) | strip 336 in 24 groups, top 510 in 34 groups, 2 in use | `make spare-table` |
| Global route overflow before detailed routing | 0 | 0 after the repair route, 7 after the antenna rounds, 2 at the start of detailed routing | top global route stage |
| Top setup and hold, every mode, ss/tt/ff | met | setup +0.864 ns (ss), hold +0.181 ns (ff) | top sign-off |
| Clock insertion and skew across both levels | at most 6.0 ns, 0.8 ns | 4.719 ns and 0.753 ns at ss, 1.706 ns and 0.260 ns at ff | `make check-clocks` |
| `vis_*` output flop insertion at ss | at most 4.2 ns | 4.128 to 4.142 ns | `make check-clocks` |
| Clock pin slew at tt | at most 150 ps | 113.9 ps | top sign-off |
| Flat timing across both levels | met | setup +0.730 ns at ss, hold +0.077 ns at ff | `make flat-timing` |
| Static IR drop | within 3% per rail | 0.064% (VPWR) and 0.062% (VGND) | `make check-ir` |
| Top power | (figure) | 210.7 mW at tt | top sign-off |

Release 1.3.1 candidate (1e3e762), the build of 1e3e762, where it differs
from 1.3:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Top sign-off | SIGNOFF PASS | ECO design: SIGNOFF PASS, 31 checks (`lock` not applicable in the development checkout), `frozen` with the clock tree; base: every design check passes, `clocks` included | top sign-off on 6_final (`--record`) and on 6_base |
| Metal-only ECO | base layers unchanged, no cell moved | base-layer check PASS (37,451,901 shapes); DEF comparison PASS, 0 cells moved, 3 nets rerouted; 1 spare cell in use | `make check-metal-eco` |
| Global route overflow before detailed routing | 0 | 0 after the repair route, 2 after the antenna rounds, 2 at the start of detailed routing | top global route stage |
| Top setup and hold, every mode, ss/tt/ff | met | setup +0.950 ns (ss), hold +0.200 ns (ff) | top sign-off |
| Clock insertion and skew across both levels | at most 6.0 ns, 0.8 ns | 4.478 ns and 0.565 ns at ss, 1.661 ns and 0.193 ns at ff | `make check-clocks` |
| `vis_*` output flop insertion at ss | at most 4.2 ns | 3.913 to 3.930 ns | `make check-clocks` |
| Clock pin slew at tt | at most 150 ps | 110.7 ps | top sign-off |
| Strip port budgets at the top | every group within its budget | 0 groups over; smallest margins `core_rst_n` setup +0.709 ns, hold +0.106 ns over its floor | `make port-budgets`, runs/reports_1e3e762/port_budgets.rst |
| Top power | (figure) | 210.7 mW at tt | top sign-off |

The trials that sized the release 1.2 outline at global route are in
runs/core_outline.rst, which also gives the cause of release 1.1's worst top
path (one MBIST expected-data register driving all eight aligners' compare
across the SRAM block). The closure trials that led to release 1.0 (v7 to
v16), each with its figures, are in runs/core_closure.rst and the runs table,
runs/runs.rst. The
last top before closure (adb8017, signed off at 67f3ec7 with clocks and
electrical open) is in runs/core_signoff.rst.

## RTL freeze

The RTL is frozen at commit 4307312, the last commit that changed `rtl/`;
doc/plan.rst says the same. Both levels' netlists are synthesized from it,
and no back-end run called for an RTL change. A later change to `rtl/` needs
a reason from a report, a review or a failing test, named in its commit. The
outlines: strip die 1,304.56 x 334.56 um and core 1,295.36 x 323.68 um; top
die 2,764.60 x 1,928.48 um and core 2,746.20 x 1,906.72 um at the freeze, and
from release 1.2 a top die of 2,645.00 x 1,863.20 um and core of 2,626.60 x
1,841.44 um.

## Closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst, with the review
table in doc/design_review.rst), the reference model and its directed cases,
the full RTL, the self-checking bench with mutants, the constraints for the
`func`, `shift` and `mbist` modes, both levels to GDS with SIGNOFF PASS in the
build of 1e7440c, the project's checks across both levels, the hand-off
views, the scan and MBIST description, and releases 1.0 and 1.1
(doc/release.rst), with release 1.2's build and documents.

Since 1.1 (doc/release.rst, runs/core_outline.rst, review rows F1 to F5): the
top's outline is derived from what crosses each channel and band, the bands
are assigned by connectivity (flow/correlator_core/bands.tcl), the SRAM
channels' clock buffers stand in the column gap, the `vis_*` output registers
stand at their pins in the north band, the second ECO round puts its
buffer at the driving pin, and the first puts delay cells in front of each
strip's `core_rst_n` pin whose reset comes within 0.15 ns of the strip's
floor (review row C19).

Closure of the top (runs/core_closure.rst, review rows C1 to C10): the SRAM
block's clock is built by channel, registers far from their tree buffer get a
copy of it at their middle, the bands' placement groups are removed after
global placement, and one ECO round on the routed top's extraction balances
the clock branches with derates off, repairs slew and capacitance to half
their limits and hold to 0.2 ns, bounds its diode rounds and routes only the
changed nets.

Since 1.0 (doc/release.rst, runs/eco_round2.rst): the top's build repeats
from a clean checkout (two clean builds of 537e51a gave the same databases
and views), every flat session reads SPEF joined at the strip pins with 0
partially annotated drivers, the strip's port budgets are split from one
cycle on the top's use and every group is within its budget at the top, and
a second ECO round puts a `buf_8` beside the driver of a net still over a
limit and trims the clock skew with one delay at the earliest branch. The
bench run `test=extremes,seed=12` at both levels catches the core `--seed 3`
accumulator survivor (runs/accumulator_extremes.rst).

Open, each listed in signoff/pending with its figure, the project's one list
of open items, and the release's own:

- Global route overflow before detailed routing: 4 overflowed gcells in the
  east band beside u_strip0's dump pins, after the antenna rounds
  (`core_global_route_overflow`); 2 in release 1.3, whose
  140 um east band the clock-layer route made usable. Detailed routing ends with 0 violations.
  Release 1.1's two causes are fixed; what remains follows the 130 um east
  band, whose busiest cut uses 96% of its tracks against the plan's 90% aim.
  A 140 um band (still under the area goal) took the count to 1 but moved
  the clock tree 0.5 ns later on global routes, since the router's
  congestion iterations drop the clock layer range of the nets that they
  route again and the trunk went onto met2 (review row C23). With those
  nets routed again (trial E3) the clock came back to within 0.12 ns of the
  release build's and 1 gcell stayed, among the `vis_*` registers; spreading
  their pins (trial E4) moved the overflow into an SRAM channel
  (runs/core_outline.rst).
- The SRAM abstract's output diffusion is a lower bound taken from the
  standard cells, not measured from the macro (`sram_output_diffusion`).
- Three kinds of mutant that no port can show: the bridge's redundant return
  to idle on a ring reset, the resets of the cells' stream flops, and the
  accumulator's upper bits, where a turn back across 2^18 of a half sum is
  not made in every cell.

Open in release 1.3 and the 1.3.1 candidate (doc/release.rst, runs/release_build_13.rst):

- Release 1.3's base fails the sign-off's `clocks` check on five clock pins
  of one 440 um leaf at station 4 (review row C24); its metal-only change
  list fixes them in the ECO design, which is the release. The 1.3.1
  candidate's leaf split fixes them in the base; its clean build and
  `--release` have not run to their end.
- Clock nets end off met3-met4 after the repair's and the antenna rounds'
  incremental routes (review row C23, pending row `core_clock_layers`):
  in 1.3 five, `clock_west_hub_out` with 507 um of met1 and 394 um of met2
  along the west band; in the 1.3.1 candidate 12. Routed back they left 14
  to 35 overflowed gcells.
- The SRAM read nets still carry buffer chains (1.3: 6 `dout0` and 16
  `dout1` nets; 1.3.1 candidate: 8 and 17), and 5 of the 16 station read
  ports in 1.3 (3 in the 1.3.1 candidate) are not within 0.3 ns of release
  1.1's read paths (review row C20, pending row `core_sram_read_paths`);
  the causes are traced in runs/sram_read_chains.rst, and the floorplan fix
  of the SRAM top faces is untried.
- Detailed routing starts with 2 overflowed gcells in both
  (`core_global_route_overflow`).
- Release 1.3's `vis_*` flops are at 4.128 to 4.142 ns at ss, 58 ps under
  their 4.2 ns limit (1.3.1 candidate: 3.913 to 3.930 ns).

Known weaknesses of release 1.2, not in the sign-off's checks:

- The stage databases of two clean builds are equal as DEF, netlist, guides
  and SPEF, and the views equal byte for byte, but from the global route
  stage on the two `.odb` files differ in a few bytes of internal object
  order (runs/build_repeat.rst).
- The strip's clock skew of 0.285 ns at ss is within the plan's 0.3 ns share,
  and its hold slack at ff (+0.080 ns) equals its flow's repair margin at the
  clock tree.
- Both IR figures assume ideal supplies at the level's pins: the top's at its
  met5 straps, not at the chip's bumps.
- The ECO rounds' global route runs in a session that starts from a routed
  database, and there the incremental router sees only the nets it routes,
  not the others' use (a probe on the build of 54527d1 read a demand of 368
  tracks for 10 nets on an otherwise empty grid). The changed nets' guides
  therefore ignore congestion, and detailed routing alone avoids it.
- The joined SPEF keeps each level's coupling as it was extracted, so the
  coupling between a top wire and a strip wire across the strip's edge is in
  neither file.
- The read channel of SRAM rows 0-1 uses 94% of its tracks at its busiest
  cut, over the plan's 90% aim (runs/core_outline.rst).
- 17 of the 256 `dout1` nets carry a chain of repair buffers between the
  macro pin and its capture flop (5 in release 1.1). The global route stage's
  repair buffered their detoured global routes in the crowded read channels,
  and detailed placement kept the chain: station 7's `dout1[17]` runs through
  9 buffers 210 um east and back to a flop 20 um from its pin. The worst
  `dout1` read path at ss is +2.680 ns (estimate), against +4.958 ns in
  release 1.1 (runs/reports_1e7440c/sram_read_paths.rst). The worst `dout0`
  read path is worse still, +1.715 ns at station 4 against +5.083 ns in
  release 1.1: `dout0[19]` runs through 3 `clkdlybuf4s15_1` and 8 wire
  buffers, 3.64 ns from the macro pin to its flop. It was read from the
  reports after the release build and not examined further.
- The registers on port paths stand up to 0.418 ns from their mean at ss,
  against the 0.5 ns limit, since the `vis_*` flops are early on purpose.
- The strips' `core_rst_n` pins are driven by the reset floor's delay cells
  (`dlygate4sd3_1`), about half as strong as the `buf_2` that the strip's
  constraints assume for that pin (review row C21). The top's sign-off times
  the strip view at the real slew and flat timing passes; the next build puts
  a `buf_2` after the delays, which a trial ECO on the clean build's routed
  database showed with every port budget met (runs/eco_c21.patch). The reset floor's own estimate
  reads before the hold repair, which adds a delay cell on the synchronizer's
  shared net, so every strip took delays and the reset now has +0.460 to
  +0.993 ns of setup margin against +2.193 ns before (runs/release_build_12.rst).

## Hand-off

| Item | Where | Built by |
|---|---|---|
| Partition abstract and timing views (ss, tt, ff) | `views/correlator_strip/` | `make handoff` |
| Core abstract, timing views, constraints per mode | `views/correlator_core/` (those of the build of 1e7440c) | `make handoff` |
| Core netlist, SPEF per corner, GDS | `build/correlator_core/` | `make final`, checked by `make check-gds` |
| Hand-off notes: files, sizes, top cells | doc/handoff.rst | by hand from `make handoff` |
| Scan and MBIST description, chain table | doc/test.rst, doc/scan_chains.rst | `make scan-table` |
| Partition budgets against the top's use | runs/reports_1e7440c/port_budgets.rst, doc/integration.rst | `make port-budgets` |
| Flat timing across both levels | runs/reports_1e7440c/flat_timing_record.rst | `make flat-timing-record`, `make flat-timing` |
| SRAM read path by station (estimate) | runs/reports_1e7440c/sram_read_paths.rst | `make sram-read-paths` |
| Integration notes | doc/integration.rst, doc/interface.rst | by hand |
| Release notes | doc/release.rst | by hand |

Every figure that passes through an SRAM is an estimate, since the SRAM
models are typical-only: the read path, the macro clock pins, IR at 8 mW a
macro, the MBIST timing at speed and the Liberty arcs through the macro.

## Tools

The project needs these installed tools, and builds from its own checkout:

- `signoff`, the project's sign-off. Only its SIGNOFF PASS counts as signed
  off. The configurations are signoff/correlator_strip.toml and
  signoff/correlator_core.toml.
- Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
  Python 3 and GNU make.
- The sky130A PDK in `$PDK_ROOT`, and the sky130hd platform of
  OpenROAD-flow-scripts in `$FLOW_HOME` for the technology LEF and track
  definitions.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's directed cases, the two-node ring test, the four-state
Icarus run, the SPEF join's bad-input cases, `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the strip's flow through placement with `signoff run --early`, the
floorplan check, the endpoint check's bad inputs and the global route
stage's overflow count on a table and on output without one, then the top's flow
through placement with the same checks, and the floorplan check's bad-input
cases. A clean-clone `.ci/run` of aaec5a7 with an empty HOME passed in 19 min 23 s
(ALL TESTS PASSED); the commits after it change records and documents only.

The flow is a Tcl library in `flow/lib` with setup, floorplan, clock and ECO
files for each block in `flow/correlator_strip` and `flow/correlator_core`,
driven by make. Each stage saves its database in `build/BLOCK`:

    make place BLOCK=correlator_strip THREADS=8
    make final final-views route-image BLOCK=correlator_strip THREADS=8
    make handoff-strip
    signoff run signoff/correlator_strip.toml
    make final clock-report core-route-image BLOCK=correlator_core THREADS=8
    make handoff-core
    signoff run signoff/correlator_core.toml
    make check-scan check-clocks flat-timing BLOCK=correlator_core
    make check-ir
    make scan-table timing-reports
    make test-checks

The top's route is followed by two ECO rounds on its extraction (`make eco
BLOCK=correlator_core`, 5_2_eco.odb and 5_3_eco.odb), each routing its changed
nets in a session of its own. From release 1.3 the second round's layout is
the base (`6_base.*`, with its GDS), the metal-only ECO stage applies
eco/correlator_core.eco to it on spare cells (7_metal_eco.odb), and the final
stage reads that (doc/eco.rst). `make check-metal-eco` compares the ECO
design with the base, and `make spare-table` and `make clock-layers` write
the spare-cell table and the clock nets' length per layer. Every
openroad session starts in a fixed environment (flow/lib/openroad.sh), so a
stage's result does not depend on who runs it. The flat sessions at the top
read one SPEF a corner joined across the strip pins (`make flat-parasitics`). `make signoff`
runs all of it from a clean checkout, both levels to GDS, their hand-off views
and sign-off runs, and the project's checks, at a pinned thread count
(`THREADS=6` for the builds of 537e51a, d442f40, 0a2f1fb, 4174361 and 1e7440c); with
`SIGNOFF_ARGS=--record` the sign-off figures go to runs/signoff.csv, and
without it the record check compares them with that file. It runs outside
CI: a clean build of release 1.1 took 1 h 55 min alone on a 15-core machine. `make handoff`
copies the views into `views/`, where the sign-off's rebuilt check holds them.
`make test-checks` shows each project check failing on its bad inputs, the
metal-only ECO stage's bad change lists and the base-layer check's moved
cells among them.

Run records and the runs table are in `runs/`.
