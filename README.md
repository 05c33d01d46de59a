# Kouvola-XDB

Kouvola-XDB is the domain-ID rewrite bridge of a multi-host PCIe Gen5 fabric
switch, in ASAP7 at 1.0 GHz. One bridge serves four x16 ports: each port
partition (`xdb_port`) takes parsed TLP headers from its transaction layer on
the south edge, maps requester IDs and addresses into the fabric's global
space, prepends a fabric header and sends them north to the crossbar, and maps
the return traffic back. A spine (`xdb_spine`) between the partitions holds the
APB3 slave, the table-write broadcast, the event counters and the first-error
capture.

The partition is signed off: the clean-checkout release run of commit
639e09b ends SIGNOFF PASS for `xdb_port` (28 checks, `signoff` 1.6d). The
top, `xdb_bridge`, is **not signed off**. Its run on the same layouts ends
SIGNOFF OPEN: every check passes but `ir` and `drc`, which stand as `tool:`
rows in `signoff/pending`. Both are faults of the sign-off command's
handling of a hard partition inside the top (see Open items), and an own
check stands in for each. Release 1.0 is the layouts of commit 639e09b
with the documents of commit 5e33251 (`runs/release_1_0.rst`).

Release 1.1, which stitches the scan chains again along the clock tree to
recover the hold cells of the chains, is not yet built. Its first
clean-checkout run (commit 1eabfda) brought the partition's hold cells
from 9.33% to 2.95% of cell area, but failed equivalence on six registers
through a fault of the new stitching, which commit 75fb521 corrects and
now checks at the tree stage (`runs/release_1_1.rst`). No layout of the
corrected flow has been signed off.

<img src="runs/pictures/xdb_bridge_route_release.png" width="300" alt="xdb_bridge routed">

Top level after detailed routing: four partition columns, mirrored in pairs
about the spine, with the H-tree on M6 and M7 (release run, commit 639e09b).
The partition's placed cells, SRAMs and pin edges are in
`runs/pictures/xdb_port_final.png` (release run, commit 639e09b).

## Targets and results

The table compares the statement of work's targets with the clean-checkout
release run (`runs/release_1_0.rst`, `signoff` 1.6d, layouts of commit 639e09b).
Slack figures rest on the typical-only SRAM views with a 10% derate, so they
are estimates.

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, 1.0 GHz, partition | WNS >= 0 | sign-off +1.5 ps (flat run +16.5 ps) |
| Hold at SS and FF, partition | >= 0 | sign-off +18.5 ps at SS, +7.5 ps at FF |
| Setup and hold, top | >= 0 | sign-off setup +40.9 ps at SS; hold +5.9 ps at SS, +6.3 ps at FF |
| Setup and hold, flat over both levels | >= 0 | see the flat-run table below |
| Latency, south to north and back | <= 9 cycles | 6 cycles (`FIGURE latency_cycles`) |
| Throughput per direction per port | 1 header/cycle | 1.0 on all eight streams (`FIGURE headers_per_cycle`) |
| Partition size | estimate about 24,000 cells; corrected plan about 49,000 (trial synthesis at `NUM_WINDOWS` = 4, specification, Structure) | 51,293 logic cells |
| Spine and top's own logic | estimate about 11,000 cells; corrected plan about 18,000 | 17,144 logic cells |
| Partition outline | at most 20,035 um2 (goal) | die 82.08 x 244.08 um (20,034 um2), core 81.0 x 243.0 um, 3.00:1 |
| Top outline | at most 96,882 um2 (goal) | die 386.658 x 250.56 um (96,881 um2), core 385.56 x 249.48 um |
| Channels between partitions | <= 10 um | 8.05 to 8.14 um |
| Tap spread at SS | <= 20 ps | 9.8 ps flat at SS (`make clock-report`) |
| Skew over all flops | <= 100 ps | 70.2 ps flat at SS |
| Insertion, root to any flop | <= 600 ps | 509.6 ps flat at SS |
| Hold buffers | < 10% of cell area | top 4.70%, partition 9.33% (`make area-report`) |
| SLVT share | <= 35% of cells | top 0.03%, partition 0.04% (`make area-report`) |
| Static IR drop | 1.2% partition, 0.8% top, 2% both | partition 0.57% at sign-off; top 0.57% on VDD and 0.29% on VSS by `make ir-top` (sign-off's figure is a `tool:` row); both levels flat by `make ir-flat` on the placed top with the partition's sign-off power, 1.14% at the worst cell and 0.92% on both rails at the partitions' M5 straps, over the top's 0.8% (`runs/flat_ir.rst`) |
| Coverage | 90% lines and branches | 99.7% lines, 99.6% branches (top sign-off, every module) |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 in control at both levels |
| Partition port budgets | rebuilt budgets within those the partition was built to | `make budgets` passes: 36 groups over 4 copies, least margins 1.3 ps (input hold) and 18.6 ps (setup) |

The flat runs (`make flat-timing`) read both levels' final netlists and
sign-off's extracted parasitics of the release run:

| Mode | Corner | Setup WNS | Hold WNS |
|---|---|---|---|
| func | SS | +16.5 ps | +5.9 ps |
| func | TT | +170.6 ps | +7.8 ps |
| func | FF | +234.7 ps | +6.3 ps |
| scan | SS | +5,253.9 ps | +5.9 ps |
| scan | TT | +5,475.8 ps | +7.8 ps |
| scan | FF | +5,598.2 ps | +6.3 ps |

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
| `scripts/`, `mk/` | own checks beside sign-off, budgets and hand-off views |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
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
| `make signoff` | both levels to GDS, both sign-off runs (the partition's beside the top's build), then every own check on their results |
| `make handoff` | hand-off views of both levels from the signed-off layouts, with `build/handoff/MANIFEST` (integration notes, Hand-off views) |
| `make budgets` | partition port budgets rebuilt from flat timing, written to `doc/budgets_table.rst` |
| `make model` | both Murphi models (outside CI) |
| `make xstate` | four-state reset simulation in Icarus |
| `make scan-shift`, `flat-timing`, `clock-report`, `area-report` | own checks on the final layout |
| `make ir-flat` | drop of the top with every cell and grid shape of the four partition copies placed into it, at sign-off's instance powers, which stands in for sign-off's `ir` at the top (see Open items) |
| `make ir-top` | drop of the top's own grid with each partition loaded at one node |
| `make drc-nested` | the top's M4.W.3 markers against the partitions' SRAM footprints, which stands in for sign-off's `drc` at the top (see Open items) |
| `make eco-port`, `make eco-bridge` | timing, slew and capacitance ECO on the routed database, a copy when nothing needs repair |
| `make test-checks`, `make test-floorplan-check`, `make test-budgets`, `make test-handoff` | each own check on its bad input, expected to fail |

`make ci` holds the partition to its floorplan and scan targets after its
clock tree, where the chains are stitched again: chain ends and flop
count, lengths within four flops, no synchronizer in a chain, and each
clock leaf entered once by the chains.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Open items

Each miss of a sign-off run stands in `signoff/pending` with its figure and
reason. Release 1.1 is open:

- **No clean-checkout run of the corrected flow.** The run of 1eabfda
  failed `equiv`, `rtl` and `gatesim` at the partition (six registers fed
  by two repair buffers that the restitch moved), and the top was stopped
  in its routing stage. The corrected flow (75fb521) has been run through
  the tree stages of both levels, where its check of functional drivers
  and sign-off's `equiv` pass. Its partition, routed in a scratch folder,
  holds 2.99% hold cells and passes `equiv`, but was not taken through
  its ECO, finish or sign-off. `make signoff`, the extra `--seed` draws, `make budgets` and
  `make handoff` have not run on it, and `runs/signoff.csv` still holds
  release 1.0's figures.
- **Top drop over both grids.** `make ir-flat` ran only on the placed top
  of this machine's rebuild, with the partition's sign-off power and a
  stand-in for the top's own cells: 1.10% (VDD) and 1.14% (VSS) at the
  worst cell against 2%, and 0.92% on both rails at the partitions' M5
  straps, over the top's 0.8% share (`runs/flat_ir.rst`). It has not run
  on a final top.
- **Partition power.** On the layout of 1eabfda the partition drew
  53.58 mW against release 1.0's 53.66 mW. The SRAMs' fixed 36.5 mW is
  most of it, so the recovered hold cells save little power.
- **Top chains 16 and 17** stay 2,948 and 191 flops long, because chain 17
  holds every `pclk` register and no chain mixes clocks.

Status of the release 1.0 run (`runs/release_1_0.rst`):

- **Top, `ir` (`tool:` rows on VDD and VSS).** Sign-off's drop analysis
  gives each instance one node, so each partition's whole 53.7 mW enters
  at the one point of its M5 pin straps nearest its centre, which reads
  30.5 mV (4.36%) on VDD and 28.0 mV (4.00%) on VSS there. The partition's abstract already gives all 15 M5 straps
  as pin shapes and every M6 strap lands on them, so no change of the
  abstract spreads the load (`runs/closure.rst`). `make ir-flat` stands
  in. It places every cell and grid shape of the four copies into the top,
  so that each partition draws its current through its own grid and the
  top's M6 and M7 straps, and it holds every cell to 2% and the
  partitions' M5 straps and the top's cells to 0.8% (`runs/flat_ir.rst`).
  On the release run `make ir-top`, which leaves the partitions' nodes
  out, gave 0.57% on VDD and 0.29% on VSS.
- **Top, `drc` M4.W.3 (`tool:` row).** 1,076 markers, each the M4
  enclosure of a partition grid via onto an SRAM's M4 supply bar. The SRAMs
  have no layout; the partition's own run takes their empty cells as their
  LEF pins and passes, while the top's leaves them empty inside the
  partition's GDS. Drawing the LEF pins into those cells was tried both
  ways and fails at one level or the other (`runs/closure.rst`). `make
  drc-nested`, which fails on any such marker off the SRAMs, stands in.
- Sign-off's `drc` runs the deck on a sample of 10 um windows (45 of the
  partition's 225, 203 of the top's 1,014). The other windows were not
  checked by it.
- Hold at the top is +5.9 ps at SS. The ECO aims 6 ps, and the full
  reroute after the repair can take part of it back.
- The partition's setup margin at SS is +1.5 ps at sign-off. It is built
  to the rebuilt input budgets (500 ps south, 650 ps north), and five
  endpoints behind `n_eg_hdr` inputs, whose paths carry two hold buffers
  each, needed the ECO (-22.8 ps after routing). The flat run, which times those paths with the top's
  real arrivals, gives +16.5 ps. The input hold budget is kept by 1.3 ps
  (`u_port1`, -3.7 ps against -5 ps).
- The first whole top run of the release failed its `record` check alone:
  the recorded setup slack (+11.2 ps, earlier layout) was out of date
  against +40.9 ps. The figures were recorded again and the top's run
  repeated on the same layouts (`runs/release_1_0.rst`).
- A top sign-off run that starts while the partition's run is emptying its
  folder counts the partitions at 0 mW with only a note, and passes `ir`
  falsely. `make signoff` starts the top's run only after the partition's
  has ended.
- Two clean builds of the partition are byte for byte the same through
  its ECO stage (`runs/closure.rst`). The finish stage and the top were
  built once, so their repeatability was not checked.
- The top's bench catches survivor 105 (a stage valid bit without reset)
  only with a reset held for one clock edge in scan mode, which the
  specification allows there (Scan and test). A functional-mode reset
  lasts at least two edges inside the block, and by the second the stage
  ahead is clear, so such a reset cannot show that mutant.
- The hand-off SDC views name one reference register for each clock,
  picked with the three corners loaded, while sign-off picks one at each
  corner, so at one corner its arrival can sit further from the mean
  than that of sign-off's pick. The offset has not been measured on the
  final layouts.
- The SPEF of the three corners are identical, since the kit has one set
  of extraction rules; corners differ only in the cell Liberty.
- The locked cell limits (48,000 and 22,000) stand at twice the statement
  of work's estimates, while the corrected plan (specification, Structure)
  is about 49,000 and 18,000 cells.
