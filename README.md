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

![Routed top level of release 1.5: eight SRAMs in the west, four routed strips stacked in the east](runs/correlator_core_route_43e462e.png)

Release 1.5 is the current release. It mends antenna faults across the
strip edge that the top's own antenna check, and the sign-off's, could not
see, since both read each strip through its abstract. The RTL, the bench,
the limits, the constraints, the floorplan and the strip's layout are
release 1.4's:

- The strip's abstract states antenna values that count the strip's own
  metal, gates and drivers as they join each pin's net: an input's gate
  area less the share of the limit that the strip's metal already takes,
  and an output's diffusion only where its driver joins the net at the
  pin's layer or below (doc/handoff.rst, Views). The top's antenna repair
  then protects those nets; the top was built again on it.
- `make check-antennas-flat` judges the top's antennas with the strips'
  routed cells and wiring laid in, 5% below the kit's limits. On release
  1.4's layout it fails on 6 nets across strip pins (up to 458 against the
  limit of 400, on met2); on release 1.5's it passes (runs/antenna_flat.rst).
- The metal-only change list names two nets to route again beside the
  spares that it takes (`route`, doc/eco.rst), and the global route stage's
  overflow passes can take a spare's tie net.

Its figures come from "the development build of 43e462e"
(runs/release_build_15.rst): the strip's layout of release 1.4, and the top
built in a clean clone at `THREADS=6`. The strip gives SIGNOFF PASS (29
checks, `--record`) and the top's ECO design SIGNOFF PASS (32 checks,
`lock`, `rebuilt`, `frozen` and `levels` included, `--record`), and the
project's checks across both levels, the flat antenna check, the port
budgets and the SRAM read-path report pass. Release 1.5 is 406a1b5, the
commit that holds that build's views and sign-off record. A clean clone of 43e462e, with the
lock beside it and an empty HOME, built both levels to GDS and their
hand-off views at `THREADS=6` in 1 h 12 min, with the layout targets that
`make signoff` runs; its final DEF, netlists and SPEF (the SPEF's date line
aside) equal the development build's byte for byte. The same checkout,
moved to 406a1b5, whose changes are views, records and documents, then ran
`make signoff THREADS=6` without `--record`: make rebuilt nothing, and it
exited 0 in 47 min 22 s with SIGNOFF PASS at both levels (strip 30 checks,
top 33, `lock`, `rebuilt`, `record`, `frozen` and `levels` included) and
the project's checks passing, the flat antenna check among them. `signoff
run --release` passed at both levels (strip 30 checks, top 33). The commits
after 406a1b5 change documents.

The release notes of every release are in doc/release.rst. Release 1.4
(e9e6008) stays buildable from its commit; its layout fails the flat
antenna check. Release 1.3.1
(f41ea21) splits a long clock leaf in the tree step (review row C24): a
clean `make signoff` of it passed at both levels (strip 30 checks, top 33,
`lock`, `rebuilt` and `record` included), and so did `signoff run
--release`. Releases 1.3 (b55faec), 1.2 (8d84780), 1.1 (6912f45) and 1.0
stay buildable from their commits.

## Targets and results

Every figure names the run that made it. "Top sign-off" is `signoff run
signoff/correlator_core.toml --record` (signoff 1.6d) on the ECO design of
the development build of 43e462e, and "strip sign-off" the strip's run on the
same build, both recorded in runs/signoff.csv and runs/release_build_15.rst.
Figures at placement use ideal clocks, and figures through an SRAM rest on
its typical-only model, so both are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Complex MACs per cycle | 136 | 136 | `signoff` bench, `test=workload,seed=1`, both sign-offs |
| Last visibility after last sample, `vis_ready` high | at most 180 cycles | 157 cycles | `signoff` bench, `test=workload,seed=1` |
| MBIST run time | at most 4,000 cycles | 2,566 cycles | `signoff` bench, `test=mbist,seed=5` |
| Cells at first synthesis | about 85,500 | 86,101 at `ACC_WIDTH` 28 | runs/cells.rst, 931de6c |
| Strip sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, setup +0.446 ns at ss (stream input), hold +0.070 ns at ff, 23.2 mW; in the clean build of 406a1b5 30 checks with `record`, and `--release` 30 | strip sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 checks, `lock`, `rebuilt`, `frozen` (base layers, clock tree, pins, pin order, outline against the base) and `levels` included; in the clean build of 406a1b5 33 checks with `record`, and `--release` 33 | top sign-off |
| Top die area | at most 4,950,000 um2 (goal) | 2,655.12 x 1,863.20 um, 4,947,020 um2 | top sign-off, `goals` |
| Top standard-cell utilization | (figure) | 15.6% of the row area with taps | `scripts/core_utilization.py` on 6_final |
| Spare cells | (plan) | strip 336 in 24 groups, none in use; top 510 in 34 groups, 4 in use | `make spare-table` |
| Metal-only ECO against the base | base layers unchanged, no cell moved | base-layer check PASS (37,497,625 shapes); DEF comparison PASS, 0 cells added, removed or moved, 17 nets rerouted (2 of them named by the list to route again) | `make check-metal-eco` |
| Global route overflow before detailed routing | 0 | 0 after the repair route, 8 after the antenna rounds, 6 at the start of detailed routing (open); 0 violations after detailed routing | top global route stage |
| Top setup and hold, every mode, ss/tt/ff | met | setup +0.793 ns (ss), hold +0.200 ns (ff), +0.358 ns at ss | top sign-off |
| SRAM capture flop hold against the output hold arc | met at ss and ff | +0.358 ns at ss, +0.709 ns at ff (estimates) | `make sram-read-paths`, runs/reports_43e462e/sram_read_paths.rst |
| Top DRC, LVS, antennas, routing | clean | clean, strips and SRAMs as black boxes | top sign-off |
| Antennas across the strip edge | within the kit's limits | 0 nets over 95% of the limits, 1,226 nets joined across strip pins, SRAMs as abstracts; release 1.4's layout: 6 nets over | `make check-antennas-flat`, runs/antenna_flat.rst |
| Top slew and capacitance | Liberty and SDC limits | none over, every mode and corner | top sign-off |
| Registers on port paths | within 0.5 ns of the mean | 0.309 ns | top sign-off |
| Clock pin slew at tt | at most 150 ps | 109.4 ps | top sign-off |
| Clock insertion delay across both levels | at most 6.0 ns | 4.578 ns at ss, 1.706 ns at ff | `make check-clocks` |
| Clock skew across both levels | at most 0.8 ns | 0.663 ns at ss, 0.237 ns at ff | `make check-clocks` |
| `vis_*` output flop insertion at ss | at most 4.2 ns | 3.915 to 3.932 ns | `make check-clocks` |
| Flat timing across both levels | met, stream paths by name | setup +0.700 ns at ss, hold +0.070 ns at ff, in `func`, `shift` and `mbist` | `make flat-timing` |
| Strip port budgets at the top | every group within its budget | 0 groups over; smallest margins `core_rst_n` setup +0.452 ns and hold +0.658 ns over its floor, `up_out_` hold +0.141 ns | `make port-budgets`, runs/reports_43e462e/port_budgets.rst |
| Scan chains | 20, lengths within 10%, flushed | 20 chains of 1,068 to 1,069 flops (0.09%), each flushed | `make check-scan` |
| Static IR drop | within 3% per rail | 0.064% (VPWR) and 0.063% (VGND) across both levels | `make check-ir` |
| Top power | (figure) | 212.3 mW at tt on `test=workload,seed=1`, the SRAMs 181.7 mW of it | top sign-off |
| Mutants caught, all and control | bars of the sign-off | core 29 of 30 and 20 of 20, strip 30 of 30 and 20 of 20 | `signoff` mutants on each level |
| Line and branch coverage | 90% | core 98.6% and 97.9%, strip 100% and 100% | `signoff` coverage on each level |
| Channels between strips | at most 30 um | 29.92 um | `scripts/check_floorplan.py` |
| SRAM channels on pinned faces | each at least its derived width (plan, Top outline) | every face at or above its setting (smallest margin 0.00 um, the 30 um east face) | `scripts/check_floorplan.py` |

The trials behind the outline are in runs/core_outline.rst, which also
gives the cause of release 1.1's worst top path. The closure trials that
led to release 1.0 (v7 to v16) are in runs/core_closure.rst, and every run
that decided something is in the runs table, runs/runs.rst.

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
`func`, `shift` and `mbist` modes, both levels to GDS with SIGNOFF PASS, the
project's checks across both levels, the hand-off views, the scan and MBIST
description, the spare cells and the metal-only ECO stage, the antenna
check across the strip edge, and releases 1.0 to 1.5 (doc/release.rst). How the flow got there is in the release notes
and the run records under runs/.

Open, each listed in signoff/pending with its figure and cause, the
project's one list of open items:

- Detailed routing starts with a total overflow of 6 (met3 4, met4 2, one
  track over at most in any gcell), west of the SRAMs of stations 2 and 4;
  it ends with 0 violations (`core_global_route_overflow`). Release 1.4
  started with 1.
- Clock nets end partly on met1 and met2 after the repair's and the antenna
  rounds' incremental routes: the trunk and branch nets have 998 um of
  met1 and 1,790 um of met2, with 24 runs over 14 um (review row C23,
  `core_clock_layers`).
- SRAM read nets carry repair buffers (counted on release 1.4: `dout0` 5
  nets, `dout1` 23), and the worst read paths at ss are +2.860 ns (`dout1`,
  station 7) and +4.230 ns (`dout0`, station 4), against about +5.1 ns in
  release 1.1 (review row C20, `core_sram_read_paths`); the floorplan fix of
  the SRAM top faces is untried.
- The SRAM abstract's output diffusion is a lower bound taken from the
  standard cells, not measured from the macro (`sram_output_diffusion`).
- Mutants that the bench cannot catch: the bridge's return to idle on a
  ring reset, which guards a race that only a timed simulation shows
  (`ring_bridge_ring_reset`), the resets of the cells' stream flops
  (`correlator_cell_stream_resets`), and the accumulator's upper bits
  (`accumulator_adder_upper_bits`).

Known weaknesses, not in the sign-off's checks:

- Every figure through an SRAM is an estimate: its view is typical-only,
  and the output hold arc is the kit model's figure, which the model calls
  arbitrary.
- The strip's clock skew, 0.378 ns at ss, is over the plan's 0.3 ns share
  for a strip; the tree across both levels is within the specification's
  0.8 ns (0.663 ns at ss).
- The strip's hold at ff, +0.070 ns, is below its flow's repair margin at
  the clock tree (0.08 ns).
- Two reset delay cells at the top (`u_strip1_reset_eco_delay_1` and
  `u_strip2_reset_eco_delay_1`) stay in the layout with their outputs
  unconnected, since a metal-only change cannot remove a cell.
- The stage databases of two clean builds are equal as DEF, netlist, guides
  and SPEF, and the views equal byte for byte, but from the global route
  stage on the two `.odb` files differ in a few bytes of internal object
  order (runs/build_repeat.rst).
- Both IR figures assume ideal supplies at the level's pins: the top's at its
  met5 straps, not at the chip's bumps.
- The ECO rounds' global route runs in a session that starts from a routed
  database, where the incremental router sees only the nets it routes, so
  the changed nets' guides ignore congestion and detailed routing alone
  avoids it.
- The joined SPEF keeps each level's coupling as it was extracted, so the
  coupling between a top wire and a strip wire across the strip's edge is in
  neither file.
- The read channel of SRAM rows 0-1 uses 94% of its tracks at its busiest
  cut, over the plan's 90% aim (runs/core_outline.rst).
- The registers on port paths stand up to 0.309 ns from their mean at ss,
  against the 0.5 ns limit, since the `vis_*` flops are early on purpose.
- The flat antenna check keeps the SRAMs as abstracts, so metal inside an
  SRAM is not counted; an SRAM input states a gate area of 0.06 um2 and an
  output the diffusion of 0.2905 um2 on every layer, as neither was
  measured from the macro's layout. The check reads routed DEF, not GDS:
  on release 1.4's layout a measure on the GDS read its nets 1.3% to 1.8%
  higher, which the check's 5% margin covers only if the difference stays
  that small.
- The strip's abstract sums its metal shape by shape, so its input gate
  areas err small; 10 inputs that the strip protects with a diode of its
  own state a twentieth of their gate area, and the top puts diodes on
  those nets that they may not need.

## Hand-off

| Item | Where | Built by |
|---|---|---|
| Partition abstract and timing views (ss, tt, ff) | `views/correlator_strip/` | `make handoff` |
| Core abstract, timing views, constraints per mode | `views/correlator_core/` (those of the development build of 43e462e) | `make handoff` |
| Core netlist, SPEF per corner, GDS | `build/correlator_core/` | `make final`, checked by `make check-gds` |
| Hand-off notes: files, sizes, top cells | doc/handoff.rst | by hand from `make handoff` |
| Scan and MBIST description, chain table | doc/test.rst, doc/scan_chains.rst | `make scan-table` |
| Partition budgets against the top's use | runs/reports_43e462e/port_budgets.rst, doc/integration.rst | `make port-budgets` |
| Flat timing across both levels | runs/reports_43e462e/flat_timing_record.rst | `make flat-timing-record`, `make flat-timing` |
| SRAM read path by station (estimate) | runs/reports_43e462e/sram_read_paths.rst | `make sram-read-paths` |
| Antennas across the strip edge | runs/reports_43e462e/antennas_flat_summary.txt, runs/antenna_flat.rst | `make check-antennas-flat` |
| Integration notes | doc/integration.rst, doc/interface.rst | by hand |
| Release notes | doc/release.rst | by hand |

Every figure that passes through an SRAM is an estimate, since the SRAM
models are typical-only: the read path and its output hold, the macro clock
pins, IR at 8 mW a macro, the MBIST timing at speed and the Liberty arcs
through the macro.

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
Icarus run, the SPEF join's and the flat antenna check's bad-input cases, `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the strip's flow through placement with `signoff run --early`, the
floorplan check, the endpoint check's bad inputs and the global route
stage's overflow count on a table and on output without one, then the top's flow
through placement with the same checks, and the floorplan check's bad-input
cases. `make test THREADS=4` in a clean clone of 406a1b5, with an empty
HOME, passed in 13 min 49 s (ALL TESTS PASSED); CI's `.ci/run` of 99f9836
passed in 827 s.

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
    make check-antennas-flat
    make scan-table timing-reports
    make test-checks

The top's route is followed by two ECO rounds on its extraction (`make eco
BLOCK=correlator_core`, 5_2_eco.odb and 5_3_eco.odb), each routing its changed
nets in a session of its own. From release 1.3 the second round's layout is
the base (`6_base.*`, with its GDS), the metal-only ECO stage applies
eco/correlator_core.eco to it on spare cells (7_metal_eco.odb), and the final
stage reads that (doc/eco.rst). A change list that the current base no
longer takes stays in eco/superseded, outside the build and CI:
`correlator_core_1e3e762.eco` runs at 1e3e762 and f41ea21 (release 1.3.1),
whose base gives `u_strip1` alone reset delay cells. The earlier trial
patches under runs/ name the commit that they apply to in their run
records. `make check-metal-eco` compares the ECO
design with the base, and `make spare-table` and `make clock-layers` write
the spare-cell table and the clock nets' length per layer. Every
openroad session starts in a fixed environment (flow/lib/openroad.sh), so a
stage's result does not depend on who runs it. The flat sessions at the top
read one SPEF a corner joined across the strip pins (`make flat-parasitics`). `make signoff`
runs all of it from a clean checkout, both levels to GDS, their hand-off views
and sign-off runs, and the project's checks, at a pinned thread count
(`THREADS=6` for every release build since 537e51a); with
`SIGNOFF_ARGS=--record` the sign-off figures go to runs/signoff.csv, and
without it the record check compares them with that file. It runs outside
CI and takes about 1 h 40 min on a 15-core machine (runs/release_build_14.rst).
`make signoff` does not replace the committed views: after a change that
alters them, `make handoff` copies the new ones into `views/`, where the
sign-off's rebuilt check holds them, and the sign-off then runs with
`--record`.
`make test-checks` shows each project check failing on its bad inputs, the
metal-only ECO stage's bad change lists and the base-layer check's moved
cells among them.

Run records and the runs table are in `runs/`.
