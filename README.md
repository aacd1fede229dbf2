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

The top level as placed (720 x 327 um): the eight banks, table A north and
table B south, the hub column at the middle and the row gap between the rows.

## Targets and results

The figures come from commit `853f9d6` and the runs named in the last column
(records in `runs/`). Layout figures are after extraction at each level's
final stage. SRAM timing and power rest on the typical-only fakeram view, so
they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | 1 record per clock | 1.0000 | testbench, `+test=workload` |
| Record-to-result latency | one value, at most 16 | 13 in all eight banks | testbench, every run |
| Core clock at SS, 0.63 V, 100 C | 740.7 ps, 22 ps setup uncertainty | bank +25.0 ps; top -4.5 ps on 2 ends | bank sign-off on r09; top back-end run t20 |
| Hold at FF, 8 ps uncertainty | met | bank +14.9 ps; top +4.9 ps | bank sign-off on r09; top run t20 |
| Flat timing across both levels | no negative slack | func SS -109.0 ps, shift met | `make flat-timing` on top run t14 (stale) |
| Outline | about 2.2:1, long west to east | 720 x 327 um, 2.202 | top floorplan |
| Bank utilization at start | 62% | 63.0% at the floorplan, 72% routed | `make check-targets`, bank r09 |
| Plain channels | at most 12 um | row gap 11.928 um, channels 8.000 um | `make check-floorplan-top` |
| Routing layers | bank M1 to M6, top to M7, M8 and M9 power | as specified | floorplan checks, sign-off routing |
| SLVT share | at most 35% of cells | bank 11.9%, top 13.0% | `make check-floorplan-bank`, `make check-targets` |
| Static IR drop | 3% per rail (2% top, 1% bank) | bank 0.69%; top not measured | bank sign-off on r09 |
| Cells | about 30,000 per bank, 35,000 at the top | bank 25,616, top 44,213 after synthesis | `make synth-bank`, `make synth-top` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 90%, 85%; bank 80% | sign-off function runs |
| Coverage | 90% of lines and branches | 97.1% and 95.8% (workload run alone) | sign-off coverage run |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels | sign-off on bank r09 and top t19 |

## Status

The design is not signed off. `signoff/pending` lists every open item with its
figure.

* Closed: the specification, the interface and the review table; the two
  protocol models, which pass and catch each broken variant; the RTL of both
  levels at full size (`WAYS` = 4); the testbench, whose ten runs pass in
  two-state and four-state simulation, with the top's mutants and coverage
  above their bars; equivalence of each level's last netlist with its RTL;
  the scan shift simulation through all 17 chains and the four-state reset
  run; both levels routed with no router violation, with DRC and LVS passing.
* Open: the bank's mutants (24 of 30 against 26), which keep the bank's run,
  and so the top's check of levels, from passing; two setup ends at -4.5 ps
  at the top, for an ECO stage that is not written yet; flat timing, last
  run on an older top; the slew of the outer banks' tie nets (2.28 ns, from
  wires in the 0.54 um strip at the die edge); the top's netlist checks,
  power and IR drop, which failed on tie net names that the flow has fixed
  since and have not been re-run; the top's row in `runs/signoff.csv`. RTL
  freeze has not been declared.
## Building

Every result is rebuilt from the committed files by make. The build folder
`build/` starts empty.

| Command | What it does |
|---|---|
| `make ci` | the checks that CI runs (the test command) |
| `make bench` | the testbench, every run, two-state |
| `make bench-four-state` | the same in four-state simulation |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |
| `make place-bank`, `make route-bank`, `make views-bank` | the bank partition to placement, routing and its views |
| `make place-top` | the top level to placement |
| `make equiv-bank`, `make equiv-top` | equivalence of each level's last netlist with the RTL |
| `make route-top`, `make final-top` | the top level to routing and its final database and GDS |
| `make flat-timing` | timing across both levels with extracted parasitics |
| `make scan-shift-bank`, `make scan-shift-top`, `make four-state`, `make check-targets` | the project's own checks |
| `make early-bank`, `make early-top` | early sign-off of each level's constraints on its placed layout |

The project needs the sign-off command `signoff` (its configurations are
`signoff/bfc_top.toml` and `signoff/bfc_bank.toml`), OpenROAD, Yosys,
Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools, with
their versions and the steps that each runs, are listed in
[tools/README.rst](tools/README.rst).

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
| [doc/project_checks.rst](doc/project_checks.rst) | the project's own checks |
| [runs/runs.rst](runs/runs.rst) | the table of layout runs and their records |
