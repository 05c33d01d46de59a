# Kouvola-XDB

Kouvola-XDB is the domain-ID rewrite bridge of a multi-host PCIe Gen5 fabric
switch, in ASAP7 at 1.0 GHz. One bridge serves four x16 ports: each port
partition (`xdb_port`) takes parsed TLP headers from its transaction layer on
the south edge, maps requester IDs and addresses into the fabric's global
space, prepends a fabric header and sends them north to the crossbar, and maps
the return traffic back. A spine (`xdb_spine`) between the partitions holds the
APB3 slave, the table-write broadcast, the event counters and the first-error
capture. The design is **not signed off**: both levels have been routed to GDS and
the partition has been through a whole `signoff` run, whose misses are listed
under Open items.

<img src="runs/pictures/xdb_bridge_route_rebuilt.png" width="300" alt="xdb_bridge routed">

Top level after its rebuilt routing: four partition columns, mirrored in pairs
about the spine, with the H-tree on M6 and M7 (run `runs/top_whole_run.rst`).

## Targets and results

The table compares the statement of work's targets with the latest
measurement. Slack figures rest on the typical-only SRAM views with a 10%
derate, so they are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 1.0 GHz, partition | WNS >= 0 | +16.9 ps in the flow's extraction; sign-off slack passes in both modes at every corner | `runs/partition_grid.rst`, RTL a6a2150, flow 8eb5925 |
| Hold at SS and FF, partition | >= 0 | +4.5 ps at FF in the flow's extraction; sign-off slack passes | same |
| Setup and hold, top | >= 0 | rebuilt top on global routes: setup +5.0 ps at SS, hold +5.0 ps at FF; flat run on the first top: only the old partition's own -4.8 ps setup and -0.6 ps hold; spine to partition paths +407.6 ps setup at SS, +28.3 ps hold at FF | `runs/top_whole_run.rst` |
| Latency, south to north and back | <= 9 cycles | 6 cycles (`FIGURE latency_cycles`) | bench workload |
| Throughput per direction per port | 1 header/cycle | 1.0 on all eight streams (`FIGURE headers_per_cycle`) | bench workload |
| Partition size | about 24,000 cells | 48,433 cells synthesized, `NUM_WINDOWS` = 4 | `runs/trial_placement.rst` |
| Partition outline at 52% | column about 3:1 | 79.7 x 237.1 um, 3.00:1 | `runs/trial_placement.rst` |
| Channels between partitions | <= 10 um | 8.05 to 8.14 um | `runs/trial_placement.rst` |
| Tap spread at SS | <= 20 ps | 9.0 ps flat on the first top; 2.3 ps on the rebuilt top's global routes | `runs/top_whole_run.rst` |
| Skew over all flops | <= 100 ps | 151.0 ps flat on the first top, whose spine was balanced to views without wire load; the rebuilt top's global routes place spine registers at 464 to 539 ps against partition registers at about 468 to 514 ps, not yet measured flat | `runs/top_whole_run.rst` |
| Insertion, root to any flop | <= 600 ps | 521.2 ps flat on the first top | `runs/top_whole_run.rst` |
| Hold buffers | < 10% of cell area | top 7.7% at the rebuilt top's tree stage | `runs/top_whole_run.rst` |
| SLVT share | <= 35% of cells | 0% | routed runs |
| Static IR drop | 1.2% partition, 0.8% top | see Open items | `runs/partition_grid.rst`, `runs/top_whole_run.rst` |
| Coverage | 90% lines and branches | 99.7% lines, 99.1% branches | bench |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20; partition 30 of 30 and 20 of 20 | bench of 46b3d83 |

RTL freeze: the RTL is frozen at commit a6a2150. Later RTL changes need a
reason from a report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), integration notes, design review |
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` in compile order |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the tag and ordering protocol |
| `constraints/` | SDC by level and mode (`func`, `scan`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/`, `mk/` | own checks beside sign-off |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records and layout pictures |
| `tests/` | own test inputs (`tests/cases/`) and check benches |

## Tools

The project needs these installed tools: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur for `make
model`, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only a `signoff` verdict
of SIGNOFF PASS counts as signed off.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff` on the RTL and the bench of both levels, synthesizes and
places `xdb_port` and holds it to the floorplan check, and runs
`signoff --early` on both levels. Other targets:

| Target | Result |
|---|---|
| `make all` | both levels through placement, and the partition abstract |
| `make model` | both Murphi models (outside CI) |
| `make xstate` | four-state reset simulation in Icarus |
| `make scan-shift`, `flat-timing`, `clock-report`, `area-report` | own checks on the final layout |
| `make ir-top` | drop of the top's own grid, which stands in for sign-off's `ir` at the top (see Open items) |
| `make eco-port`, `make eco-bridge` | timing ECO on the routed database, a copy when nothing needs repair |
| `make test-checks`, `make test-floorplan-check` | each own check on its bad input, expected to fail |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Open items

Each miss of a sign-off run stands in `signoff/pending` with its figure and
reason. The main ones:

- The partition's latest whole sign-off (`runs/partition_grid.rst`) passed
  24 checks, among them slack, ir (0.58%), mutants (30 of 30) and gatesim,
  and failed routing, drc and lvs. All three came from the ECO stage, which
  wrote its database after extraction had dropped the router's patches.
  With the stage fixed (3d041f8), routing, drc and lvs pass on the
  partition finished again, but no whole run has been made on it, so the
  partition is not signed off.
- The top has had one whole sign-off run (`runs/top_whole_run.rst`), against
  the previous partition and its views without wire load. Its crossings
  now pass; the scan setup miss, the slew misses and the gate-level runs
  have fixes that have not been rerun. Its M4 spacing markers at spine
  flip-flop pins have no known cause yet.
- Skew over all flops of the first top was 151 ps against 100 ps. The
  spine tree is now padded to the partition's measured register arrivals;
  the rebuilt top, routed with 0 markers, places spine registers at 464 to
  539 ps against partition registers at about 468 to 514 ps on global
  routes. It has not been finished, signed off or measured flat.
- Sign-off's drop analysis at the top loads each partition's whole current
  at one node in its centre, which reads 4.37% there. Every other node drops
  0.57% on VDD and 0.32% on VSS. The `ir` rows of the top are pending with a
  `tool:` reason, and `make ir-top`, which judges the top grid without those
  nodes, stands in for them.
- The flat runs (`make flat-timing`, `make clock-report`) were made on the
  first top and the previous partition only: setup -4.8 ps and hold -0.6 ps
  inside that partition, +407.6 ps setup and +28.3 ps hold on the spine to
  partition paths. The rebuilt levels have not been through them.
- `make signoff` has not been run from a clean checkout.
- The count of loaded drivers without parasitics in the flat sessions has
  no bad case of its own yet.
- Two tables, one in `doc/spec.rst` and one in `doc/interface.rst`, do not parse as
  reStructuredText tables.
- The partition is twice the 24,000 cells first estimated, which the
  specification explains (Structure).
