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

Figures come from the runs named in the last column, on commit `HEAD` of
this README's own commit unless a row says otherwise. Layout figures of
`bfc_bank` are after extraction at its final stage; those of `bfc_top` are at
placement, with ideal clocks and estimated wires, so they are estimates.
SRAM timing rests on the typical-only fakeram view, so every slack is an
estimate too.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | 1 record per clock | 1.0000 | testbench, `+test=workload` |
| Record-to-result latency | one value, at most 16 | 13 in all eight banks | testbench, every run |
| Core clock at SS, 0.63 V, 100 C | 740.7 ps, setup uncertainty 22 ps | bank +10.4 ps; top -66.4 ps at placement | bank run r05 (runs/runs.rst); top placement, doc/floorplan_top.rst |
| Hold at FF, 8 ps uncertainty | met | bank +13.6 ps; top not built yet | bank run r05 |
| Outline | about 2.2:1, long west to east | 720 x 327 um, 2.202 | top placement |
| Bank utilization at start | 62% | 63.0% at the floorplan, 72% routed | `make check-targets`, bank run r05 |
| Plain channels | at most 12 um | row gap 11.928 um, channels 8.000 um | `make check-floorplan-top` |
| Routing layers | bank M1 to M6, top to M7, M8 and M9 power | bank routed on M1 to M6; top not routed yet | bank run r05 |
| SLVT share | at most 35% of cells | bank 9.5%, top 13.0% | `make check-targets` |
| Static IR drop | 3% per rail (2% top, 1% bank) | not measured yet | |
| Cells | about 30,000 per bank, 35,000 at the top | bank 25,616, top 44,087 after synthesis | `make synth-bank`, `make synth-top` |
| Mutants caught (top bench) | 85% of 30, 70% of 20 in control | 67%, 65% | sign-off mutants run |


## Status

The design is not signed off. What is closed and what is open:

* Closed: the specification, the interface and the review table; the two
  protocol models, which pass and catch each broken variant; the RTL of both
  levels at full size (`WAYS` = 4); the testbench, whose ten runs pass on the
  RTL in two-state and four-state simulation; equivalence of each level's
  last netlist with its RTL; the bank partition routed with no router
  violation and setup and hold met after extraction.
* Open: the top's placed timing (-66.4 ps, in the resolver's rule-2
  candidate pick and its packet-limit compare); mutants (20 of 30 and 13 of
  20 caught, against 26 and 14); coverage; the top's clock tree, routing and
  GDS; the bank's whole sign-off run; flat timing across both levels; IR
  drop. Each miss of a sign-off check is listed in `signoff/pending`.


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
| [runs/runs.rst](runs/runs.rst) | the table of layout runs and their records |
