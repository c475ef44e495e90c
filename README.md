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

Release 1.1 is the design laid out and signed off at both levels: both
levels give SIGNOFF PASS inside `make signoff` from a clean checkout
(`correlator_core` with 31 checks, `correlator_strip` with 29,
`rebuilt` included, and both with `--release`), and the project's own checks
across both levels pass (clock insertion and skew at ss and ff, the `vis_*`
bound, scan flush and lengths, flat timing in every mode at ss and ff on
parasitics joined at the strip pins, and the IR split). The figures come from
"the build of 537e51a": two clean checkouts of 537e51a, each built with `make
signoff THREADS=6 SIGNOFF_ARGS=--record` side by side, which gave the same
design at every stage and the same views byte for byte
(runs/build_repeat.rst). The core views that 537e51a
commits came from a run of the same ECO code on the build of 2a54de0
(runs/eco_round2.rst), and both clean builds wrote views equal to them. The
release notes, with what changed since 1.0 and what is still open, are
doc/release.rst.

Release 1.0 (f069ad1) does not pass its own `make signoff` from a clean
checkout. A clean checkout of 6bf6398 (release 1.0 with README and
pending-row edits only), built with `make signoff THREADS=6`, gave SIGNOFF
PASS on the strip and SIGNOFF FAIL on the core, on `rebuilt` alone: the
core's Liberty views differed in 16 to 28 entries (`vis_data[44]` cell_rise
at ss 5.230 ns built against 5.116 ns committed) and its three SDC views in
the register that the port delays reference. The cause was the ECO round's
detailed route, which followed the environment of its session; 1.1 removes
it (runs/build_repeat.rst). The RTL is frozen at commit 4307312 (see below).

## Targets and results

Every figure names the run that made it and the commit it ran on. Figures at
placement use ideal clocks, and figures through an SRAM rest on its
typical-only model, so both are estimates. "Top sign-off" is `signoff run
signoff/correlator_core.toml --record` (signoff 1.6d) inside `make signoff` in
the build of 537e51a, recorded in runs/signoff.csv and runs/release_build.rst;
"strip sign-off" is the strip's run in the same build, and the project's
checks ran there too.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Complex MACs per cycle | 136 | 136 | `signoff` bench, `test=workload,seed=1` | 931de6c, again at 537e51a |
| Last visibility after last sample, `vis_ready` high | at most 180 cycles | 157 cycles | `signoff` bench, `test=workload,seed=1` | 931de6c, again at 537e51a |
| MBIST run time | at most 4,000 cycles | 2,566 cycles | `signoff` bench, `test=mbist,seed=5` | 931de6c, again at 537e51a |
| Cells at first synthesis | about 85,500 | 86,101 at `ACC_WIDTH` 28 | runs/cells.rst | 931de6c |
| Strip sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, setup +1.374 ns, hold +0.080 ns at ff, 23.1 mW; also with `--release` | strip sign-off | 537e51a |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, `rebuilt` included; also with `--release` | top sign-off | 537e51a |
| Top setup and hold, every mode, ss/tt/ff | met | setup +0.458 ns (ss), hold +0.200 ns (ff) | top sign-off | 537e51a |
| Top DRC, LVS, antennas, routing | clean | clean, strips and SRAMs as black boxes | top sign-off | 537e51a |
| Top slew and capacitance | Liberty and SDC limits | none over, every mode and corner that the check reads | top sign-off | 537e51a |
| Registers on port paths | within 0.5 ns of the mean | 0.168 ns at ss | top sign-off | 537e51a |
| Clock pin slew at tt | at most 150 ps | 149.2 ps, none over | top sign-off | 537e51a |
| Clock insertion delay across both levels | at most 6.0 ns | 4.631 ns at ss, 1.722 ns at ff | `make check-clocks` | 537e51a |
| Clock skew across both levels | at most 0.8 ns | 0.625 ns at ss, 0.269 ns at ff | `make check-clocks` | 537e51a |
| `vis_*` output flop insertion at ss | at most 4.2 ns | 4.071 to 4.092 ns | `make check-clocks` | 537e51a |
| Flat timing across both levels | met, stream paths by name | met in func, shift and mbist at ss and ff on the joined SPEF (setup +0.458 ns at ss, hold +0.080 ns at ff, inside a strip); stream paths by name in the record | `make flat-timing`, runs/reports_537e51a/flat_timing_record.rst | 537e51a |
| Scan chains | 20, lengths within 10%, flushed | 20 chains of 1,068 to 1,069 flops (0.09%), each flushed on the final netlists | `make check-scan` | 537e51a |
| Static IR drop | within 3% per rail | 0.057% (VPWR) and 0.061% (VGND) across both levels, each with ideal supplies at its pins | top and strip sign-off, `make check-ir` | 537e51a |
| Top power | (figure) | 211.8 mW at tt on `test=workload,seed=1`, the strips at 23.1 mW each | top sign-off | 537e51a |
| Mutants caught, all and control | bars of the sign-off | core 29 of 30 and 20 of 20, strip 30 of 30 and 20 of 20 | `signoff` mutants on each level | 537e51a |
| Line and branch coverage | 90% | core 98.6% and 97.9%, strip 100% and 100% | `signoff` coverage on each level, in CI | 537e51a |
| Channels between strips | at most 30 um | 29.92 um | runs/core_place.rst | e6c2906 |
| SRAM keep-out on pinned faces | 60 um | at least 60.26 um | runs/core_place.rst | e6c2906 |

The closure trials that led to release 1.0 (v7 to v16), each with its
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
`func`, `shift` and `mbist` modes, both levels to GDS with SIGNOFF PASS in the
build of 537e51a, the project's checks across both levels, the hand-off
views, the scan and MBIST description, and releases 1.0 and 1.1
(doc/release.rst).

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
of open items:

- Global route overflow before detailed routing: 1 overflowed gcell in the
  channel between SRAM rows 0 and 1 (`core_global_route_overflow`).
  Detailed routing ends with 0 violations. A study on the release build's
  clock tree found two causes, the register bank's station delay registers
  taken for station logic by the band rule and the SRAM channels' clock
  buffers placed at the middle of the east SRAM column, and with both fixed
  one global route read 0 at every step; the change moves the placement and
  waits for a build of its own.
- The SRAM abstract's output diffusion is a lower bound taken from the
  standard cells, not measured from the macro (`sram_output_diffusion`).
- Three kinds of mutant that no port can show: the bridge's redundant return
  to idle on a ring reset, the resets of the cells' stream flops, and the
  accumulator's upper bits, where a turn back across 2^18 of a half sum is
  not made in every cell.

Known weaknesses, not in the sign-off's checks:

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
- `_1360_` still runs about 1.7 mm round the SRAM channel (321.3 fF), now
  driven by a `buf_8`; the congestion that sends it there is the open
  overflow item above.
- The `vis_*` flops stand at 4.071 to 4.092 ns at ss after the skew trim,
  0.108 ns under their 4.2 ns limit.

## Hand-off

| Item | Where | Built by |
|---|---|---|
| Partition abstract and timing views (ss, tt, ff) | `views/correlator_strip/` | `make handoff` |
| Core abstract, timing views, constraints per mode | `views/correlator_core/` (equal to those of the build of 537e51a) | `make handoff` |
| Core netlist, SPEF per corner, GDS | `build/correlator_core/` | `make final`, checked by `make check-gds` |
| Hand-off notes: files, sizes, top cells | doc/handoff.rst | by hand from `make handoff` |
| Scan and MBIST description, chain table | doc/test.rst, doc/scan_chains.rst | `make scan-table` |
| Partition budgets against the top's use | runs/reports_537e51a/port_budgets.rst, doc/integration.rst | `make port-budgets` |
| Flat timing across both levels | runs/reports_537e51a/flat_timing_record.rst | `make flat-timing-record`, `make flat-timing` |
| SRAM read path by station (estimate) | runs/reports_537e51a/sram_read_paths.rst | `make sram-read-paths` |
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
cases. A clean-clone `.ci/run` of 537e51a with an empty HOME passed in 30 min 15 s
(ALL TESTS PASSED), beside the two release builds; the commits after it
change records and documents only.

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
(`THREADS=6` for the build of 537e51a); with `SIGNOFF_ARGS=--record` the
sign-off figures go to runs/signoff.csv, and without it the record check
compares them with that file. It runs outside CI: each of the two builds of
537e51a took 3 h 45 min and 3 h 46 min, side by side. `make handoff`
copies the views into `views/`, where the sign-off's rebuilt check holds them.
`make test-checks` shows each project check failing on its bad inputs.

Run records and the runs table are in `runs/`.
