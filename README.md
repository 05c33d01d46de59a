# Kouvola-XDB

Kouvola-XDB is the domain-ID rewrite bridge of a multi-host PCIe Gen5 fabric
switch, in ASAP7 at 1.0 GHz. One bridge serves four x16 ports: each port
partition (`xdb_port`) takes parsed TLP headers from its transaction layer on
the south edge, maps requester IDs and addresses into the fabric's global
space, prepends a fabric header and sends them north to the crossbar, and maps
the return traffic back. A spine (`xdb_spine`) between the partitions holds the
APB3 slave, the table-write broadcast, the event counters and the first-error
capture. The partition is signed off (SIGNOFF PASS, 28 checks, `signoff`
1.6d). The top is **not signed off**: its last whole `signoff` run ends
SIGNOFF OPEN, with 28 checks passed and two open on `tool:` rows (see Open
items).

<img src="runs/pictures/xdb_bridge_route_clean.png" width="300" alt="xdb_bridge routed">

Top level after detailed routing, before the ECO stage: four partition
columns, mirrored in pairs about the spine, with the H-tree on M6 and M7 (run
`runs/top_hold_eco.rst`).

## Targets and results

The table compares the statement of work's targets with the latest
measurement. Slack figures rest on the typical-only SRAM views with a 10%
derate, so they are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 1.0 GHz, partition | WNS >= 0 | sign-off +13.4 ps | `runs/top_hold_eco.rst` |
| Hold at SS and FF, partition | >= 0 | sign-off +7.9 ps at FF | same |
| Setup and hold, top | >= 0 | sign-off +11.2 ps setup at SS, hold +4.4 ps at SS and +8.5 ps at FF | `runs/top_hold_eco.rst`, commit 19cf532 |
| Setup and hold, flat over both levels | >= 0 | see the flat-run table below | `runs/top_hold_eco.rst` |
| Latency, south to north and back | <= 9 cycles | 6 cycles (`FIGURE latency_cycles`) | bench workload |
| Throughput per direction per port | 1 header/cycle | 1.0 on all eight streams (`FIGURE headers_per_cycle`) | bench workload |
| Partition size | estimate about 24,000 cells, corrected plan about 49,000 (trial synthesis at `NUM_WINDOWS` = 4; the tag allocators and class queues are about half, specification, Structure) | 51,293 logic cells at sign-off | `runs/top_hold_eco.rst` |
| Spine and top's own logic | estimate about 11,000 cells, corrected plan about 18,000 (synthesis at `NUM_WINDOWS` = 4) | 17,144 logic cells at sign-off | same |
| Partition outline | column about 3:1 | die 82.08 x 244.08 um (20,034 um2), core 81.0 x 243.0 um (19,683 um2), 3.00:1 | same |
| Top outline | | die 386.658 x 250.56 um (96,881 um2), core 385.56 x 249.48 um (96,190 um2) | same |
| Channels between partitions | <= 10 um | 8.05 to 8.14 um | `runs/trial_placement.rst` |
| Tap spread at SS | <= 20 ps | 7.9 ps flat | `make clock-report`, `runs/top_hold_eco.rst` |
| Skew over all flops | <= 100 ps | 61.4 ps flat at SS | same |
| Insertion, root to any flop | <= 600 ps | 493.9 ps flat at SS | same |
| Hold buffers | < 10% of cell area | top 4.57%, partition 9.28% | `make area-report`, `runs/top_hold_eco.rst` |
| SLVT share | <= 35% of cells | top 0.04%, partition 0.02% | `make area-report` |
| Static IR drop | 1.2% partition, 0.8% top | partition 0.58% at sign-off; top 0.56% VDD and 0.29% VSS by `make ir-top` (sign-off's figure is a `tool:` row) | `runs/top_hold_eco.rst` |
| Coverage | 90% lines and branches | 99.7% lines, 99.6% branches | top sign-off |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 20 of 20, partition 30 of 30 and 20 of 20 | `runs/top_hold_eco.rst` |

The flat runs (`make flat-timing`) read both levels' final netlists and
sign-off's extracted parasitics of the last whole runs
(`runs/top_hold_eco.rst`):

| Mode | Corner | Setup WNS | Hold WNS |
|---|---|---|---|
| func | SS | +11.2 ps | +4.4 ps |
| func | TT | +167.5 ps | +8.9 ps |
| func | FF | +230.7 ps | +7.9 ps |
| scan | SS | +5,281.9 ps | +4.4 ps |
| scan | TT | +5,497.5 ps | +8.9 ps |
| scan | FF | +5,616.7 ps | +7.9 ps |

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

It runs `signoff` on the RTL and the bench of both levels (design and
bench, and at the top coverage of every module and the mutant draw),
synthesizes and places `xdb_port` and holds it to the floorplan check, and
runs `signoff --early` on both levels. The parts run side by side. Other
targets:

| Target | Result |
|---|---|
| `make all` | both levels through placement, and the partition abstract |
| `make signoff` | both levels to GDS, both sign-off runs, then every own check on their results |
| `make model` | both Murphi models (outside CI) |
| `make xstate` | four-state reset simulation in Icarus |
| `make scan-shift`, `flat-timing`, `clock-report`, `area-report` | own checks on the final layout |
| `make ir-top` | drop of the top's own grid, which stands in for sign-off's `ir` at the top (see Open items) |
| `make drc-nested` | the top's M4.W.3 markers against the partitions' SRAM footprints, which stands in for sign-off's `drc` at the top (see Open items) |
| `make eco-port`, `make eco-bridge` | timing, slew and capacitance ECO on the routed database, a copy when nothing needs repair |
| `make test-checks`, `make test-floorplan-check` | each own check on its bad input, expected to fail |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files, though two builds at the same thread counts can part (see
Open items).

## Open items

Each miss of a sign-off run stands in `signoff/pending` with its figure and
reason. Status at the last landing (`runs/top_hold_eco.rst`, `signoff`
1.6d, commit c08f13a):

- **Partition.** SIGNOFF PASS, 28 checks, on the committed flow's layout
  (HB delay cells, 9.28% hold cells).
- **Top.** SIGNOFF OPEN: every check passes but two, which stand as `tool:`
  rows. Both were tried again with `signoff` 1.6d and are unchanged.
  - `ir`: sign-off's drop analysis loads each partition's whole current at
    one node in its centre, which reads 4.35% there. `make ir-top`, which
    judges the top grid without those nodes, stands in (0.56% on VDD and
    0.29% on VSS).
  - `drc` M4.W.3: 1,076 markers, each the M4 enclosure of a partition grid
    via onto an SRAM's M4 supply bar. The SRAMs have no layout; the
    partition's own run takes them as their LEF pins and passes, while the
    top's leaves them empty inside the partition's GDS. `make drc-nested`,
    which fails on any such marker off the SRAMs, stands in.
- Hold at the top is +4.4 ps at SS. The ECO aims 6 ps, and the full reroute
  after the repair takes part of it back.
- A top sign-off run that starts while the partition's run is in progress
  finds no partition run, counts the partitions at 0 mW with only a note,
  and passes `ir` falsely. `make signoff` runs the two levels one after the
  other.
- Builds at the same thread counts can part: one build's placement came
  out one mirrored cell apart from another's (commit 20bbdde, GRT-0232 in
  the partition's routing, `runs/hold_cells.rst`).
- The top's bench catches survivor 105 (a stage valid bit without reset)
  only with a reset held for one clock edge in scan mode, which the
  specification allows there (Scan and test). A functional-mode reset
  lasts at least two edges inside the block, and by the second the stage
  ahead is clear, so such a reset cannot show that mutant.
- The partition is twice the 24,000 cells first estimated, which the
  specification explains (Structure). The locked cell limits (48,000 and
  22,000) stand at twice the statement of work's estimates.
