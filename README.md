# Blueberry-FC

Blueberry-FC is the flow aggregation cache of one switch pipeline. Every
cycle of its 1.35 GHz core clock it takes one 192-bit telemetry record, finds
the record's flow in one of two hashed tables of 8,192 entries, adds the
record to the flow's packet and byte counts and returns a 64-bit result 13
cycles later. New flows are inserted through a queue and a cuckoo walk, and
flows that leave the table go to the collector on a valid and ready export
port. It is built in ASAP7 as a top level, `bfc_top`, around eight placements
of one hardened bank partition, `bfc_bank`, with 64 SRAMs.

![bfc_top placed](doc/images/bfc_top_small.png)

The top level as placed (723.456 x 327 um): the eight banks, table A north
and table B south, the hub column at the middle and the row gap between the
rows. The routed top is pictured in [doc/floorplan_top.rst](doc/floorplan_top.rst).

## RTL freeze

The RTL is frozen as of commit `45264d8`, the last change to `rtl/`. A later
RTL change needs a reason from a report, a review or a failing test. The
frozen outline, which joins the specification's limits as a goal:

| Figure | Value | Source |
|---|---|---|
| Top die | 723.456 x 327.000 um = 236,570 um2, 2.212:1 west to east | placed top, `make check-targets` |
| Bank partition | 160.704 x 155.520 um = 24,993 um2 | bank abstract |
| Bank utilization | 63.0% at the floorplan (15,383 of 24,406 um2), 68.0% placed | `make check-targets` |

## Targets and results

The figures come from one run of `make signoff` on commit `03ef13a`, from a
clean checkout: both levels rebuilt to GDS, the bank's and the top's whole
sign-off runs, both SIGNOFF PASS, and the project's own checks on the same
databases, flat timing and the top's equivalence among them (14 of 14
passed). The same build then passed both levels' `--release` runs (release
1.0.1, see [doc/release_notes.rst](doc/release_notes.rst)). Its layouts equal
those of release 1.0 (`d112bee`) byte for byte, so every layout figure below
is the same in both. Records are in `runs/` (the whole runs in
`runs/signoff_runs.csv` and `runs/signoff.csv`, excerpts in
`runs/signoff_03ef13a.rst`). Layout figures are after extraction. SRAM
timing and power rest on the typical-only fakeram view, so they are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | 1 record per clock | 1.0000 | testbench `+test=workload`, both sign-off runs |
| Record-to-result latency | one value, at most 16 | 13 in all eight banks | testbench, every run; `check-targets` |
| Core clock at SS, 740.7 ps, 22 ps setup uncertainty, 5% OCV | no negative slack | bank +18.8 ps; top +27.8 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty | no negative slack | bank +15.0 ps; top +4.1 ps | sign-off slack |
| Flat timing across both levels | no negative slack, func and shift, SS and FF | func +18.4 ps (SS setup), +4.1 ps (FF hold); shift +337.6 ps, +4.1 ps | `make flat-timing` |
| Port registers near the mean clock arrival | 5% of the period (37.0 ps) | bank 16.5 ps; top 19.7 ps | sign-off clocks |
| Outline | about 2.2:1, long west to east | 723.456 x 327 um, 2.212 | `make check-targets` |
| Bank utilization at start | 62% | 63.0% at the floorplan | `make check-targets` |
| Plain channels | at most 12 um | row gap 11.928 um, channels 8.000 um | `make check-floorplan-top` |
| Routing layers | bank M1 to M6, top to M7, M8 and M9 power | as specified | floorplan checks, sign-off routing |
| SLVT share | at most 35% of cells | bank 10.3%, top 17.1% (final) | `make check-targets` |
| Static IR drop | 3% per rail (2% top, 1% bank) | bank 0.66%; top 1.70% (11.9 mV) | sign-off ir, top fed at 203 bump sites a net |
| SRAM power | at least 3 mW each in the bank's power run | 3.80 to 3.93 mW | `make check-targets` |
| Cells | about 30,000 per bank, 35,000 at the top | bank 25,608, top 44,205 after synthesis; bank 36,712, top 57,291 final; 244,418 over both levels | synthesis, final databases, sign-off size |
| Mutants caught | 85% of 30, 70% of 20 in control | bank 100%, 100%; top 93.3%, 90% | sign-off mutants |
| Coverage | 90% of lines and branches | bank 100%, 98.6%; top 99.8%, 99.4% | sign-off coverage |
| DRC and LVS | no class of error beyond a stock block's | both levels pass | sign-off drc, lvs |
| Scan | every chain shifts as listed | 17 top chains, 2 bank chains pass | `make scan-shift-top`, `make scan-shift-bank` |
| Reset | no control output unknown after reset | 74 monitors, none unknown | `make four-state` |

The hold repair was fixed at its causes in this run's flow
([runs/hold_repair.rst](runs/hold_repair.rst)). Against the signed-off run
of `88932fc`:

| Figure (whole sign-off runs) | bank, `88932fc` | bank, `d112bee` | top, `88932fc` | top, `d112bee` |
|---|---|---|---|---|
| hold buffers in the final DEF | 9,787 | 4,811 | 5,108 | 2,772 |
| cells after routing | 41,616 | 36,712 | 59,547 | 57,291 |
| cell area (um2) | 6,143.0 | 5,798.1 | 10,178.2 | 10,146.1 |
| power on the workload (mW) | 36.64 | 36.60 | 317.85 | 317.92 |
| setup slack, SS (ps) | +25.0 | +18.8 | +17.3 | +27.8 |
| hold slack, FF (ps) | +14.9 | +15.0 | +6.5 | +4.1 |

## Status

Both levels are signed off and released as 1.0.1: the whole runs of `make
signoff` on commit `03ef13a` end in SIGNOFF PASS at `bfc_bank` (28 checks)
and at `bfc_top` (29 checks, levels and goals among them), both `--release`
runs on that build pass, and so do all fourteen of the project's own checks
on the same databases. `signoff/pending` is empty.

* Closed: the specification, the interface and the review table; the two
  protocol models; the RTL of both levels at full size, frozen; the
  testbench (ten runs, two-state and four-state) and the bank-level
  testbench, with mutants and coverage above their bars at both levels;
  both levels routed with no router violation and proved equal to their
  RTL, by sign-off and by the project's own equivalence steps; every
  sign-off check at both levels, at release too; flat timing across both
  levels in both modes; scan shift through all 17 top chains and both bank
  chains, the four-state reset run and all eight targets; the hold repair
  at its causes; the hand-off views (`make handoff`,
  [doc/handoff.rst](doc/handoff.rst)) and the integration notes
  ([doc/integration.rst](doc/integration.rst)); CI through detailed
  routing at both levels with coverage, `make signoff`.
* The top's equivalence step proves the RTL against the final netlist with
  its clock gate copies folded onto their gate, and Yosys proves the copies
  equal to their gate by induction, because the equivalence tool ends
  without an answer on any copied gate (`runs/equivalence_copies.rst`,
  [tools/README.rst](tools/README.rst)). That proof takes a start in which
  each copy gives its gate's output.
* Open: the top's four surviving mutants stay, each explained in
  `doc/verification.rst` (the insert queue's rotation and the settings'
  re-send are not seen at the ports); both mutant bars are met. A 1.45 GHz
  grade (689.7 ps) is not built: its limits are in `signoff/`, the release
  build's figures at that period are in `runs/grade_1450_baseline.rst`
  (bank -32.2 ps, top -23.2 ps of setup at SS), and its clock plan and the
  plan's review are in [doc/clock_plan_1450.rst](doc/clock_plan_1450.rst)
  and [doc/design_review.rst](doc/design_review.rst).
* CI: one whole `.ci/run` from a clean checkout with an empty HOME took
  1,450 s (24 min 10 s) on commit `0a7a8e6`, within the 30-minute aim, with
  all 16 steps passing. The critical lane is the top's: the bank's chain
  (158 s), the top's placement to final database (343 s) and the top's
  layout checks (945 s), with the top's equivalence (198 s) beside them.
  An earlier run of the same CI steps on a machine shared with the top's
  release run took 1,826 s.
* Not checked here: SRAM timing and power beyond their typical-only views;
  timing across the chip boundary with real neighbours
  ([doc/integration.rst](doc/integration.rst) lists what the chip must check).

## Building

Every result is rebuilt from the committed files by make. The build folder
`build/` starts empty, and a stage runs again when the content of its inputs
changes.

| Command | What it does |
|---|---|
| `make ci` | the checks that CI runs (the test command, called by `.ci/run`): function checks of both levels, both levels to their final databases, equivalence of the final netlists and the sign-off layout checks of each routed level |
| `make signoff` | from a clean checkout: every level to GDS, the bank's and the top's whole sign-off runs with `--record`, then the project's own checks |
| `make bench`, `make bench-four-state` | the testbench, every run, two-state and four-state |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |
| `make route-bank`, `make final-bank`, `make views-bank` | the bank partition to routing, its final database and GDS, and its abstract and timing views |
| `make place-top`, `make route-top`, `make eco-top`, `make final-top` | the top level to placement, routing, the timing ECO on the routed database, and its final database and GDS |
| `make equiv-bank`, `make equiv-top` | equivalence of each level's last netlist with the RTL |
| `make equiv-gate-copy-case` | the 42-cell clock gate copy case on which the equivalence tool ends without an answer, and the folded proof that passes |
| `make layout-checks-bank`, `make layout-checks-top` | the sign-off checks that CI runs on each routed level |
| `make flat-timing` | timing across both levels with extracted parasitics |
| `make handoff` | after `make signoff`: the hand-off views of both levels in `build/handoff/`, with their checks and manifest ([doc/handoff.rst](doc/handoff.rst)) |
| `make bank-paths` | after `make signoff`: the bank-path note's measured tables (`doc/bank_paths_figures.rst`); `python3 scripts/integration_figures.py build` writes the integration notes' tables |
| `make project-checks` | scan shift of both levels, the four-state reset run and the targets |
| `make check-floorplan-bank`, `make check-floorplan-top`, `make early-bank`, `make early-top` | floorplan checks and early sign-off of each placed level |

The project needs the sign-off command `signoff` (configurations
`signoff/bfc_top.toml` and `signoff/bfc_bank.toml`; open items would stand
in `signoff/pending`), OpenROAD, Yosys, Verilator, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout,
simulation and equivalence tools, with their versions and the steps that
each runs, are listed in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design, its pipeline, sizes and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers and every outcome seen at the ports |
| [doc/top_units.rst](doc/top_units.rst) | the units inside the top and their timing |
| [doc/protocol_models.rst](doc/protocol_models.rst) | the protocol models and their decisions |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the tests that cover them |
| [doc/verification.rst](doc/verification.rst) | the testbench and the reference model |
| [doc/floorplan_bank.rst](doc/floorplan_bank.rst), [doc/floorplan_top.rst](doc/floorplan_top.rst) | the floorplans |
| [doc/bank_paths.rst](doc/bank_paths.rst) | each bank's request and response path, stage by stage |
| [doc/integration.rst](doc/integration.rst) | integration notes for the chip: outline, pins, clocks, budgets, power, reset, ring and scan hookup |
| [doc/handoff.rst](doc/handoff.rst) | the hand-off views and how they are built |
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.0 and 1.0.1 |
| [doc/clock_plan_1450.rst](doc/clock_plan_1450.rst) | the clock plan of a 1.45 GHz grade, not yet built |
| [doc/project_checks.rst](doc/project_checks.rst) | the project's own checks |
| [runs/runs.rst](runs/runs.rst) | one table of the layout runs of both levels, and their records |
