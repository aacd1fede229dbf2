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

STATUS_TABLE

## Status

STATUS_TEXT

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
