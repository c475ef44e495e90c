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

![Routed top level: eight SRAMs in the west, four routed strips stacked in the east](runs/correlator_core_route.png)

Release 1.0 is the design laid out and signed off at both levels: both
levels give SIGNOFF PASS (`correlator_core` with 31 checks, `correlator_strip`
with 29, and both with `--release`), and the project's own checks across both
levels pass (clock insertion and skew at ss and ff, the `vis_*` bound, scan
flush and lengths, flat timing in every mode at ss and ff, and the IR split).
The figures come from "the build of 54527d1": `make signoff THREADS=6
SIGNOFF_ARGS=--record` from a clean checkout of 54527d1, which built both
levels from synthesis to GDS. Its make target stopped at the core's rebuilt
check, since the core's views came out a few ps from the committed ones, those
of the build of 886318c; the new views were committed (558dc08)
and the core's sign-off run and the project's checks ran by hand on the same
checkout (runs/core_build_54527d1.rst). Release 1.0 is commit f069ad1; its notes,
with the items still open, are doc/release.rst.

Since 1.0 the flow and constraints have changed, and the build of 2a54de0
(runs/core_build.rst) is the candidate for release 1.1. Its strip gives
SIGNOFF PASS inside `make signoff` from a clean checkout of 6f0fece, with
views equal to the committed ones, and its strip port budgets now hold at the
top in every mode. Its top fails sign-off on one net over its slew and
capacitance limits (`correlator_core:electrical:*` in signoff/pending), so
release 1.1 has not been made and 1.0 stays the last signed-off release. Two
builds of that flow gave the same databases byte for byte through the top's
first ECO round, and the same core views (runs/build_repeat.rst).

Release 1.0 does not pass its own `make signoff` from a clean checkout. A
clean checkout of 6bf6398 (release 1.0 with README and pending-row edits
only), built with `make signoff THREADS=6` on a machine of the same kind with
no other job running, gave SIGNOFF PASS on the strip, with views equal to
the committed ones, and SIGNOFF FAIL on the core, on `rebuilt` alone: the
core's Liberty views differed in 16 to 28 entries (`vis_data[44]` cell_rise
at ss 5.230 ns built against 5.116 ns committed) and its three SDC views in
the register that the port delays reference. That build's top came out at
+0.917 ns setup at ss and +0.185 ns hold at ff with 13,975 placed cells,
against +0.914 ns, +0.186 ns and 13,973 committed, and it began detailed
routing with 4 overflowed gcells, as the build of 54527d1 did. The RTL
is frozen at commit 4307312 (see below).

## Targets and results

Every figure names the run that made it and the commit it ran on. Figures at
placement use ideal clocks, and figures through an SRAM rest on its
typical-only model, so both are estimates. "Top sign-off" is
`signoff run signoff/correlator_core.toml --record` (signoff 1.6d) on the build of 54527d1,
with the core views from that build (558dc08), recorded in
runs/signoff.csv and runs/core_build_54527d1.rst; "strip sign-off" is the strip's run in
the same build.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Complex MACs per cycle | 136 | 136 | `signoff` bench, `test=workload,seed=1` | 931de6c, again at 54527d1 |
| Last visibility after last sample, `vis_ready` high | at most 180 cycles | 157 cycles | `signoff` bench, `test=workload,seed=1` | 931de6c, again at 54527d1 |
| MBIST run time | at most 4,000 cycles | 2,566 cycles | `signoff` bench, `test=mbist,seed=5` | 931de6c, again at 54527d1 |
| Cells at first synthesis | about 85,500 | 86,101 at `ACC_WIDTH` 28 | runs/cells.rst | 931de6c |
| Strip sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +1.516 ns, hold +0.071 ns at ff, 22.8 mW; also with `--release` | strip sign-off, runs/signoff.csv | 54527d1, as at 8a241ac, ed3dd77, 7772b50, c3ca4c8 and 1a28ebc |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed | top sign-off, runs/core_build_54527d1.rst | 54527d1 (views at 558dc08) |
| Top setup and hold, every mode, ss/tt/ff | met | setup +0.914 ns (ss), hold +0.186 ns (ff) | top sign-off | 54527d1 |
| Top DRC, LVS, antennas, routing | clean | clean, strips and SRAMs as black boxes | top sign-off | 54527d1 |
| Top slew and capacitance | Liberty and SDC limits | none over, every mode and corner that the check reads | top sign-off | 54527d1 |
| Registers on port paths | within 0.5 ns of the mean | 0.369 ns at ss | top sign-off | 54527d1 |
| Clock pin slew at tt | at most 150 ps | 148.7 ps, none over | top sign-off | 54527d1 |
| Clock insertion delay across both levels | at most 6.0 ns | 4.514 ns at ss, 1.666 ns at ff | `make check-clocks` | 54527d1 |
| Clock skew across both levels | at most 0.8 ns | 0.687 ns at ss, 0.250 ns at ff | `make check-clocks` | 54527d1 |
| `vis_*` output flop insertion at ss | at most 4.2 ns | 3.827 to 3.841 ns | `make check-clocks` | 54527d1 |
| Flat timing across both levels | met, stream paths by name | met in func, shift and mbist at ss and ff (setup +0.838 ns at ss, hold +0.071 ns at ff, inside a strip); stream paths by name in the record | `make flat-timing`, runs/reports_54527d1/flat_timing_record.rst | 54527d1 |
| Scan chains | 20, lengths within 10%, flushed | 20 chains of 1,068 to 1,069 flops (0.09%), each flushed on the final netlists | `make check-scan` | 54527d1 |
| Static IR drop | within 3% per rail | 0.056% (VPWR) and 0.060% (VGND) across both levels, each with ideal supplies at its pins | top and strip sign-off, `make check-ir` | 54527d1 |
| Top power | (figure) | 211.1 mW at tt on `test=workload,seed=1`, the strips at 22.8 mW each | top sign-off | 54527d1 |
| Mutants caught, all and control | bars of the sign-off | core 29 of 30 and 20 of 20, strip 30 of 30 and 20 of 20 | `signoff` mutants on each level | 54527d1 |
| Line and branch coverage | 90% | core 98.6% and 97.9%, strip 100% and 100% | `signoff` coverage on each level, in CI | 54527d1 |
| Channels between strips | at most 30 um | 29.92 um | runs/core_place.rst | e6c2906 |
| SRAM keep-out on pinned faces | 60 um | at least 60.26 um | runs/core_place.rst | e6c2906 |

The closure trials that led to this build (v7 to v16), each with its
figures, are in runs/core_closure.rst and the runs table, runs/runs.rst. The
last top before closure (adb8017, signed off at 67f3ec7 with clocks and
electrical open) is in runs/core_signoff.rst.

## RTL freeze

The RTL is frozen at commit 4307312, the last commit that changed `rtl/`;
doc/plan.rst says the same. Both levels' netlists are synthesized from it,
and no back-end run called for an RTL change. A later change to `rtl/` needs
a reason from a report, a review or a failing test, named in its commit. The
outlines: strip die 1,304.56 x 334.56 um and core 1,295.36 x 323.68 um; top
die 2,764.60 x 1,928.48 um and core 2,746.20 x 1,906.72 um.

## Closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst, with the review
table in doc/design_review.rst), the reference model and its directed cases,
the full RTL, the self-checking bench with mutants, the constraints for the
`func`, `shift` and `mbist` modes, both levels to GDS with SIGNOFF PASS in
the build of 54527d1, the project's checks across both levels, the hand-off views, the
scan and MBIST description and release 1.0 (doc/release.rst).

Closure of the top (runs/core_closure.rst, review rows C1 to C10): the SRAM
block's clock is built by channel, registers far from their tree buffer get a
copy of it at their middle, the bands' placement groups are removed after
global placement, and one ECO round on the routed top's extraction balances
the clock branches with derates off, repairs slew and capacitance to half
their limits and hold to 0.2 ns, bounds its diode rounds and routes only the
changed nets.

Open, each listed in signoff/pending with its figure, the project's one list
of open items:

- One net of the top of the build of 2a54de0, `_1360_` in the SRAM block,
  over its limits at ss: 348 fF against 326.9 fF and 1.962 ns of slew on 12
  pins. Its route runs round the congested channel between the SRAM rows,
  which the repair does not see (`correlator_core:electrical:*`).
- Global route overflow before detailed routing: the antenna rounds end with
  3 units of overflow in the SRAM block in the build of 2a54de0, and the new
  reroute passes take them to 1 (`core_global_route_overflow`).
- The top's build repeats through the first ECO round in two builds; the
  views of two clean builds of one commit have not been compared yet
  (`top_build_repeats`).
- The SRAM abstract's output diffusion is a lower bound taken from the
  standard cells, not measured from the macro (`sram_output_diffusion`).
- Three kinds of mutant that no port can show: the bridge's redundant return
  to idle on a ring reset, the resets of the cells' stream flops, and the
  accumulator's upper bits beyond the longest block.

Closed since 1.0: the bench run `test=extremes,seed=12` at both levels, which
catches the core `--seed 3` accumulator survivor (runs/accumulator_extremes.rst);
the strip's port budgets, split from one cycle on the top's
use with the joined parasitics, with the top's drivers and loads (every group
within its budget on the build of 2a54de0, runs/core_build.rst), and the flat
sessions' boundary wires (`scripts/join_spef.py`, runs/flat_parasitics.rst).

Known weaknesses, not in the sign-off's checks:

- The top's build does not repeat: the builds of 886318c and 54527d1 came
  out 3 ps apart in setup and 2 ps in skew, and a clean build of 6bf6398
  failed the core's rebuilt check (above). The statement in earlier
  versions of this file that the ECO round repeats from a clean start was
  not supported (`top_build_repeats`).
- The strip's clock skew of 0.352 ns at ss is over the plan's 0.3 ns share,
  and its hold slack at ff (+0.071 ns) is below its flow's 0.08 ns repair
  margin at the clock tree, though over the 0.05 ns aimed at after global
  route.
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
- The clock check's skew at ss is 0.799 ns on the build of 2a54de0, against
  its 0.8 ns limit.

## Hand-off

| Item | Where | Built by |
|---|---|---|
| Partition abstract and timing views (ss, tt, ff) | `views/correlator_strip/` | `make handoff` |
| Core abstract, timing views, constraints per mode | `views/correlator_core/` (from the build of 54527d1) | `make handoff` |
| Core netlist, SPEF per corner, GDS | `build/correlator_core/` | `make final`, checked by `make check-gds` |
| Hand-off notes: files, sizes, top cells | doc/handoff.rst | by hand from `make handoff` |
| Scan and MBIST description, chain table | doc/test.rst, doc/scan_chains.rst | `make scan-table` |
| Partition budgets against the top's use | runs/reports_54527d1/port_budgets.rst, doc/integration.rst | `make port-budgets` |
| Flat timing across both levels | runs/reports_54527d1/flat_timing_record.rst | `make flat-timing-record`, `make flat-timing` |
| SRAM read path by station (estimate) | runs/reports_54527d1/sram_read_paths.rst | `make sram-read-paths` |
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
cases. A clean-clone `.ci/run` of af92141 with an empty HOME passed in
24 min 29 s (ALL TESTS PASSED); the commits after it change records and
documents only.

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
nets in a session of its own, and the final stage reads the second. Every
openroad session starts in a fixed environment (flow/lib/openroad.sh), so a
stage's result does not depend on who runs it. The flat sessions at the top
read one SPEF a corner joined across the strip pins (`make flat-parasitics`). `make signoff`
runs all of it from a clean checkout, both levels to GDS, their hand-off views
and sign-off runs, and the project's checks, at a pinned thread count
(`THREADS=6` for the build of 54527d1); with `SIGNOFF_ARGS=--record` the sign-off figures go to
runs/signoff.csv. It runs outside CI: the build of 54527d1 took 2 h 54 min to
the core's first sign-off run, with another build beside it, and 37 min more
for the core's second run and the checks. `make handoff`
copies the views into `views/`, where the sign-off's rebuilt check holds them.
`make test-checks` shows each project check failing on its bad inputs.

Run records and the runs table are in `runs/`.
