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

The RTL is frozen as of commit `9609f3a`, the last change to `rtl/`. It
changed after the freeze of releases 1.0 to 1.1 (`45264d8`) only for five
faults that tests at the ports found (Design review, rows 45 to 47 for
release 1.2 and rows 49 and 50 for release 1.3), each with a test that
failed before the repair. A later RTL change needs a reason from a report,
a review or a failing test. The frozen outline, which
joins the specification's limits as a goal:

| Figure | Value | Source |
|---|---|---|
| Top die | 723.456 x 327.000 um = 236,570 um2, 2.212:1 west to east | placed top, `make check-targets` |
| Bank partition | 160.704 x 155.520 um = 24,993 um2 | bank abstract |
| Bank utilization | 63.2% at the floorplan (15,433 of 24,406 um2), 68.3% placed (`3e1d210`, both grades) | `make check-targets`, `make check-floorplan-bank` |

## Targets and results

Blueberry-FC comes in two grades from one checkout, the same RTL, outlines
and pins: the 1.35 GHz grade (core clock 740.7 ps, `make`, built in
`build/`) and the 1.45 GHz grade (689.7 ps, `make GRADE=1450`, built in
`build/1450/`). The table gives release 1.3's figures, from the builds of
`9609f3a` in clean checkouts, run step by step (Status). The banks' layouts
are release 1.2's byte for byte. Records are in `runs/`
(`runs/release_1_3.rst`, the whole runs in `runs/signoff_runs.csv` and
`runs/signoff.csv`). Layout figures are after extraction. SRAM timing and
power rest on the typical-only fakeram view, so they are estimates.

| Target | Specification | 1.35 GHz grade (`9609f3a`) | 1.45 GHz grade (`9609f3a`) | Run |
|---|---|---|---|---|
| Sustained rate | 1 record per clock | 1.0000 | 1.0000 | testbench `+test=workload`, sign-off bench |
| Record-to-result latency | one value, at most 16 | 13 in all eight banks | 13 in all eight banks | testbench; `check-targets` |
| Core clock at SS, 22 ps setup uncertainty, 5% OCV | no negative slack at 740.7 or 689.7 ps | bank +26.3 ps; top +10.4 ps | bank +24.4 ps; top +15.2 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty | no negative slack | bank +16.3 ps; top +2.1 ps | bank +0.8 ps; top +4.1 ps | sign-off slack |
| Flat timing across both levels | no negative slack, func and shift, SS and FF | func +18.0 ps (SS setup), +2.1 ps (FF hold); shift +337.5 ps, +2.1 ps | func +23.1 ps (SS setup), +0.8 ps (FF hold); shift +310.6 ps, +0.8 ps | `make flat-timing` |
| Port registers near the mean clock arrival | 5% of the period (37.0 or 34.5 ps) | bank 16.6 ps; top 24.3 ps | bank 17.6 ps; top 17.4 ps | sign-off clocks |
| Clock insertion at SS (top registers) | none | 593.3 ps, skew 152.4 ps | 583.8 ps, skew 132.4 ps | sign-off clocks |
| Outline | about 2.2:1, long west to east | 723.456 x 327 um, 2.212 | the same | `make check-targets` |
| Pin placement | one chip floorplan for both grades | release 1.1's plan `flow/top/pin_plan.tsv`, drawn as it is | the same plan; bank pins the same | `make pins-top` at both grades |
| Bank utilization at start | 62% | 63.2% at the floorplan | 63.2% at the floorplan | `make check-targets` |
| Plain channels | at most 12 um | row gap 11.928 um, channels 8.000 um | the same | `make check-floorplan-top` |
| Routing layers | bank M1 to M6, top to M7, M8 and M9 power | as specified | as specified | floorplan checks, sign-off routing |
| SLVT share | at most 35% of cells | bank 7.4%, top 18.8% | bank 12.0%, top 28.6% | `make check-targets` |
| Static IR drop | 3% per rail (2% top, 1% bank) | bank 0.69%; top 1.89% (13.3 mV) | bank 0.48%; top 1.76% (12.3 mV) | sign-off ir, top fed at 203 bump sites a net |
| SRAM power | at least 3 mW each in the bank's power run | 3.80 to 3.94 mW | 4.09 to 4.19 mW | `make check-targets` |
| Cells | about 30,000 per bank, 35,000 at the top | bank 36,799, top 57,562 final | bank 34,960, top 62,155 final | final databases |
| Mutants caught | 85% of 30, 70% of 20 in control | bank 100%, 100%; top 93.3%, 95% (28 of 30, 19 of 20) | bank 100%, 100%; top 93.3%, 95% (28 of 30, 19 of 20) | sign-off mutants |
| Coverage | 90% of lines and branches | bank 100%, 98.7%; top 99.8%, 99.4% | bank 100%, 98.7%; top 99.8%, 99.4% | sign-off coverage |
| DRC and LVS | no class of error beyond a stock block's | both levels pass | both levels pass | sign-off drc, lvs |
| Scan | every chain shifts as listed | 17 top chains, 2 bank chains pass | 17 top chains, 2 bank chains pass | `make scan-shift-top`, `make scan-shift-bank` |
| Reset | no control output unknown after reset | 74 monitors, none unknown | the same RTL run | `make four-state` |

`make hold-buffer-ends` lists the setup-critical ends (under 50 ps at SS)
whose worst path carries hold buffers. On the builds of `9609f3a` it lists
21 of 667 such ends in the bank and 5 of 65 at the top at 1.35 GHz, and 157
of 1,384 and 81 of 185 at 1.45 GHz.

## Status

Release 1.3 repairs two faults of the resolver's transit set (Design
review, Faults found after release 1.2). Only the top's RTL changed. The
banks are release 1.2's layouts byte for byte, and the top was laid out
again at both grades from the changed RTL with release 1.2's flow
([doc/release_notes.rst](doc/release_notes.rst),
[runs/release_1_3.rst](runs/release_1_3.rst)). No functional ECO was made,
so no ECO script or patch stands outside the flow for this release. Each
grade ran in a clean clone of `9609f3a`, with the steps of `make signoff`
run one by one rather than in one call, so that the bank's whole run could
go beside the top's build:

* 1.35 GHz grade: SIGNOFF PASS `bfc_bank` (28 checks) and SIGNOFF PASS `bfc_top` (29 checks); the
  equivalence of both final netlists, scan shift of both levels, the
  four-state reset run, the bench, the targets (8 of 8) and flat timing
  (func +18.0 ps setup at SS, +2.1 ps hold at FF) passed.
* 1.45 GHz grade: SIGNOFF PASS `bfc_bank_1450` (28 checks) and SIGNOFF PASS `bfc_top_1450` (29 checks); the
  same project steps passed (flat func +23.1 ps setup at SS, +0.8 ps hold
  at FF).
* `.ci/run` on `9609f3a` from a clean checkout with an empty HOME passed all
  22 steps in 4,733 s on the loaded machine.

The flow of release 1.2 keeps release 1.1's top pins at both grades (both
draw `flow/top/pin_plan.tsv`; the pin placer, which follows the netlist,
would move them), follows clock inverters in the old `scan_en` tree when
stitching, and at the 1.45 GHz grade lets the port registers of one clock
net share their clock buffers in the top's ECO
([runs/release_1_2.rst](runs/release_1_2.rst)). With the shared pins the
top's ECO at the 1.45 GHz grade also clocks clock gate copies later,
repairs hold a second time on the routed extraction, gives an end a buffer
on its short branch (1.45 GHz grade: closure runs, g-t11 to g-t17) and
draws one pair of M3 straps across the row gap's west end (g-t18), as in
release 1.1.

* Closed: the specification, the interface and the review table; the two
  protocol models; the RTL of both levels at full size, frozen, with the
  three repairs of release 1.2 and the two of release 1.3, and a test for
  each that failed before it; the testbench (ten runs, two-state and
  four-state) and the bank-level testbench; the bank's port budgets, which
  add up along the outer banks' links and which the bank's sign-off meets
  at both grades (integration notes, Port budgets); one pin plan for both
  grades and every release since 1.1; release 1.3 at both grades.
* Open: one call of `make signoff` on release 1.3 at either grade (the
  steps ran one by one); release runs (`signoff run --release`) and `make
  handoff` of release 1.3 (release 1.2's hand-off passed at both grades,
  `runs/handoff.rst`); thin margins: the bank's hold at FF at the 1.45 GHz
  grade (+0.8 ps, between two write buffer slots, and flat hold +0.8 ps on
  the same path), the 1.35 GHz top's hold at FF (+2.1 ps, flat +2.1 ps,
  on a scan input in func mode) and the top's static drop (1.89% and
  1.76% of its 2% share); the row gap's straps at a fixed x, fitted to
  one layout's worst point, where the grid should find its objects by
  query (Design review, row 44); the top's spread from build to build,
  whose clock tree mean at 1.35 GHz came out 30 ps later on the new RTL
  ([runs/release_1_3.rst](runs/release_1_3.rst)); three surviving mutants
  of the top (4, 13 and 99, explained in `doc/verification.rst`); the
  weaknesses of the tests listed in `doc/verification.rst`, among them the
  write buffer's drain order beyond the buffer run's directed case and
  queued flows whose blocks of kept turns alternate against a bank's free
  cycles. Both mutant bars are met.
* The top's equivalence step proves the RTL against the final netlist with
  its clock gate copies folded onto their gate, and Yosys proves the copies
  equal to their gate by induction, because the equivalence tool ends
  without an answer on any copied gate (`runs/equivalence_copies.rst`,
  [tools/README.rst](tools/README.rst)). That proof takes a start in which
  each copy gives its gate's output.
* CI: the CI service's run of commit `d3b43a7` passed in 1,322 s (22 min
  2 s), inside the 30-minute aim, and its run of `1ba3833` in 3,363 s. Its run of `4bcc6e6` failed at
  `check-floorplan-bank`: release 1.2's bank places at 68.3% utilization,
  over the 68.0% that the floorplan check held placements to through
  release 1.1. That bound is the project's own room for the clock tree and
  hold buffers, not the specification's, and it is 68.5% since release 1.2,
  whose banks at 68.3% routed clean and passed sign-off at both grades
  ([doc/floorplan_bank.rst](doc/floorplan_bank.rst), Placement).
  `.ci/run` here on `014a8b8`, from a clean checkout, then passed all 22
  steps in 3,020 s beside other sign-off runs. One whole `.ci/run` here, from a clean
  checkout with an empty HOME on commit `c321e63` (the same steps), took
  2,328 s with all 22 steps passing while both grades' top sign-off runs
  and two hand-off builds shared the machine. The critical lane is the
  top's: the bank's chain (318 s), the top's placement to final database
  (641 s) and the top's layout checks (1,365 s), in that loaded run. The
  1.45 GHz lane (1,060 s) runs beside it.
* What CI leaves out of the 1.45 GHz grade: the top's clock tree, routing,
  ECO and final database, both levels' equivalence and sign-off layout
  checks, and the function checks of its configurations (the RTL and bench
  are the 1.35 GHz grade's, run at 740.7 ps). CI builds that grade's bank to
  its views (detailed routing included), places its top, and runs early
  sign-off on both placed levels; `make signoff GRADE=1450` does the rest.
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
| `make GRADE=1450 ...` | any target above for the 1.45 GHz grade (core clock 689.7 ps), built in `build/1450/`; `make signoff GRADE=1450`, `make handoff GRADE=1450` and `make bank-paths GRADE=1450` give that grade's sign-off, hand-off views and bank-path tables |
| `make check-grades` | the 1.45 GHz grade's configurations and design files against the 1.35 GHz grade's |
| `make pin-plan` | at the 1.35 GHz grade: places the top pins with the pin placer and writes them to `flow/top/pin_plan.tsv`, the plan that both grades' pins stages draw and are checked against |
| `make hold-buffer-ends` | the setup-critical ends (under 50 ps at SS) whose worst path carries hold buffers, in each level's final database |
| `make check-floorplan-bank`, `make check-floorplan-top`, `make early-bank`, `make early-top` | floorplan checks and early sign-off of each placed level |

The project needs the sign-off command `signoff` (configurations
`signoff/bfc_top.toml` and `signoff/bfc_bank.toml`, and
`signoff/bfc_top_1450.toml` and `signoff/bfc_bank_1450.toml` for the 1.45 GHz
grade; open items would stand in `signoff/pending`), OpenROAD, Yosys, Verilator, KLayout and the ASAP7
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
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.0, 1.0.1, 1.1, 1.2 and 1.3 |
| [doc/clock_plan_1450.rst](doc/clock_plan_1450.rst) | the 1.45 GHz grade's clock plan and what of it was built |
| [doc/project_checks.rst](doc/project_checks.rst) | the project's own checks |
| [runs/runs.rst](runs/runs.rst) | one table of the layout runs of both levels, and their records |
