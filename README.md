# Kouvola-XDB

Kouvola-XDB is the domain-ID rewrite bridge of a multi-host PCIe Gen5 fabric
switch, in ASAP7 at 1.0 GHz. One bridge serves four x16 ports: each port
partition (`xdb_port`) takes parsed TLP headers from its transaction layer on
the south edge, maps requester IDs and addresses into the fabric's global
space, prepends a fabric header and sends them north to the crossbar, and maps
the return traffic back. A spine (`xdb_spine`) between the partitions holds the
APB3 slave, the table-write broadcast, the event counters and the first-error
capture.

Release 1.1 is the layouts of commit bec429f with the documents of commit
2843dc6, whose run record is `runs/release_1_1.rst` (commit 7685e20). Its clean-checkout run of `make
signoff` ended with status 0, every own check passing, and SIGNOFF PASS
for `xdb_port` (27 checks, `signoff` 1.6d). The top, `xdb_bridge`, is
**not signed off**: its run ends SIGNOFF OPEN, with every check passing
but `ir` and `drc`, which stand as `tool:` rows in `signoff/pending`.
Both are faults of the sign-off command's handling of a hard partition
inside the top (see Open items), and an own check stands in for each.
Release 1.1 stitches the scan chains along the clock tree, which took the
hold cells from 9.33% to 2.99% of the partition's cell area and from
4.70% to 1.57% of the top's, and balances the top's H-tree taps at SS and
FF together, so that `make budgets` keeps every partition budget. A first
release run, of commit 33d9465, missed the input hold budget of
`u_port0` by 5.9 ps behind a late H-tree tap; its layouts are not the
release (`runs/release_1_1.rst`, H-tree after the release run).
Release 1.0 is the layouts of commit 639e09b with the documents of commit
5e33251 (`runs/release_1_0.rst`).

Release 1.2 is in progress and not yet released. Its flow adds spare-cell
clusters to both levels (specification, Spare cells), a second set of M6
straps to the top grid (specification, Power), and reads the ECO stage's
constraints after its extraction. Its first clean-checkout release run, of
commit ba82095, ended SIGNOFF PASS for `xdb_port` (setup +11.8 ps at SS,
53.56 mW) but failed the top's `slack` by 0.4 ps on one output path
(`scan_out[12]`), which the ECO stage had read at +5.1 ps against another
reference register than sign-off's; commit 604ef45 makes the ECO stage
allow for that distance (`runs/release_1_2.rst`). A second release run,
of 604ef45, was stopped after its partition's finish stage at this
commit. The figures
below are still those of release 1.1.

<img src="runs/pictures/xdb_bridge_route_bec429f.png" width="300" alt="xdb_bridge routed">

Top level after detailed routing: four partition columns, mirrored in pairs
about the spine, with the H-tree on M6 and M7 (release 1.1 run, commit
bec429f). The partition's placed cells, SRAMs and pin edges are in
`runs/pictures/xdb_port_final_bec429f.png` (the same run).

## Targets and results

The table compares the statement of work's targets with the clean-checkout
release 1.1 run (`runs/release_1_1.rst`, `signoff` 1.6d, layouts of commit
bec429f).
Slack figures rest on the typical-only SRAM views with a 10% derate, so they
are estimates.

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, 1.0 GHz, partition | WNS >= 0 | sign-off +17.2 ps (the flat run's worst path, +5.9 ps, lies in the spine) |
| Hold at SS and FF, partition | >= 0 | sign-off +26.4 ps at SS, +6.0 ps at FF |
| Setup and hold, top | >= 0 | sign-off setup +5.9 ps at SS; hold +21.0 ps at SS, +10.4 ps at FF |
| Setup and hold, flat over both levels | >= 0 | see the flat-run table below |
| Latency, south to north and back | <= 9 cycles | 6 cycles (`FIGURE latency_cycles`) |
| Throughput per direction per port | 1 header/cycle | 1.0 on all eight streams (`FIGURE headers_per_cycle`) |
| Partition size | estimate about 24,000 cells; corrected plan about 49,000 (trial synthesis at `NUM_WINDOWS` = 4, specification, Structure) | 51,293 logic cells |
| Spine and top's own logic | estimate about 11,000 cells; corrected plan about 18,000 | 17,144 logic cells |
| Partition outline | at most 20,035 um2 (goal) | die 82.08 x 244.08 um (20,034 um2), core 81.0 x 243.0 um, 3.00:1 |
| Top outline | at most 96,882 um2 (goal) | die 386.658 x 250.56 um (96,881 um2), core 385.56 x 249.48 um |
| Channels between partitions | <= 10 um | 8.05 to 8.14 um |
| Tap spread at SS | <= 20 ps | 15.3 ps flat at SS, 4.7 ps at FF (`make clock-report`) |
| Skew over all flops | <= 100 ps | 62.8 ps flat at SS |
| Insertion, root to any flop | <= 600 ps | 507.9 ps flat at SS |
| Hold buffers | < 10% of cell area | top 1.57%, partition 2.99% (`make area-report`); release 1.0 4.70% and 9.33% |
| SLVT share | <= 35% of cells | top 0.02%, partition 0.04% (`make area-report`) |
| Static IR drop | 1.2% partition, 0.8% top, 2% both | partition 0.57% at sign-off; top's own cells 0.25% (VDD) and 0.24% (VSS) and every cell 1.14% at most by `make ir-flat` on the final top (sign-off's top figure is a `tool:` row); 0.92% on both rails at the partitions' M5 straps, over the top's 0.8% share |
| Coverage | 90% lines and branches | 99.7% lines, 99.6% branches (top sign-off, every module) |
| Mutants | 26 of 30, 14 of 20 in control | partition 30 of 30 and 20 of 20 in control; top 30 of 30 and 20 of 20 (the run of 33d9465 drew a control survivor: `xdb_tag_alloc.sv` line 189, `age[i] != 2'd3` stuck at 1); top draws 2 and 3: 26 and 28 of 30, 18 and 16 of 20 |
| Partition port budgets | rebuilt budgets within those the partition was built to | kept (`make budgets`): least hold margin 1.7 ps (`s_` and `n_` inputs of `u_port0`, -3.3 ps against -5 ps), least setup margin 20.0 ps (`s_` outputs of `u_port1`); the first run, of 33d9465, missed by 5.9 ps |

The flat runs (`make flat-timing`) read both levels' final netlists and
sign-off's extracted parasitics of the release 1.1 run:

| Mode | Corner | Setup WNS | Hold WNS |
|---|---|---|---|
| func | SS | +5.9 ps | +21.0 ps |
| func | TT | +158.0 ps | +17.7 ps |
| func | FF | +229.3 ps | +7.7 ps |
| scan | SS | +5,144.9 ps | +21.0 ps |
| scan | TT | +5,403.2 ps | +17.7 ps |
| scan | FF | +5,547.7 ps | +7.7 ps |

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
| `make spare-check` | spare clusters of both levels at every stage from placement to final: cells by type, ties, keep-outs, share of cell area and reach (specification, Spare cells) |
| `make spare-trial` | a metal-only change into two spare inverters on a copy of each level's final database, judged by its own sign-off configuration (`frozen`, `equiv`, `routing`, `drc`, `lvs`) |
| `make ir-flat` | drop of the top with every cell and grid shape of the four partition copies placed into it, at sign-off's instance powers, which stands in for sign-off's `ir` at the top (see Open items) |
| `make ir-top` | drop of the top's own grid with each partition loaded at one node |
| `make drc-nested` | the top's M4.W.3 markers against the partitions' SRAM footprints, which stands in for sign-off's `drc` at the top (see Open items) |
| `make eco-port`, `make eco-bridge` | timing, slew and capacitance ECO on the routed database, a copy when nothing needs repair |
| `make test-checks`, `make test-floorplan-check`, `make test-budgets`, `make test-handoff` | each own check on its bad input, expected to fail |

`make ci` holds the partition to its floorplan and scan targets after its
clock tree, where the chains are stitched again: chain ends and flop
count, lengths within four flops, no synchronizer or spare flip-flop in a
chain, and each clock leaf entered once by the chains. It also runs the
spare check on the partition's placement and clock tree stages.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Open items

Each miss of a sign-off run stands in `signoff/pending` with its figure and
reason. Release 1.2 is open until a clean-checkout run ends with status 0
(`runs/release_1_2.rst`):

- **Top setup at sign-off.** The first release run, of ba82095, failed
  the top's `slack` by 0.4 ps at SS on `u_port3`'s chain output to
  `scan_out[12]`. The ECO stage had read it at +5.1 ps, because with SS
  and FF loaded `at_mean_arrival` picked a reference register whose late
  arrival is 5.5 ps after that of sign-off's one-corner pick, and so it
  made no repair. Commit 604ef45 adds that distance to the ECO's aims
  (8.5 ps at the top); on the same routed top the stage then repairs the
  path to +13.0 ps in its own view, but the repaired top has not been
  routed and signed off yet. The second release run, of 604ef45, was
  stopped after its partition's finish stage (the same final partition as
  the first run) at this commit.
- **Metal-only trial.** `make spare-trial-port` passed `frozen`, `equiv`,
  `routing`, `drc` and `lvs` on the release partition (5 nets rerouted, no
  cell touched). On the top the trial's detailed routing sweeps the whole
  die: on the first run's final top it left 286 markers (M1 and M2
  spacing) after its first pass, 47 minutes on four threads, as on the
  scratch top (281), and it had no verdict at this commit.
- **Top drop share.** On the first run's top `make ir-flat` gives 0.42%
  on both rails at the partitions' M5 straps (release 1.1: 0.92%), within
  the 0.8% share, and 0.71% / 0.74% at the worst cell. The `ir-flat` row
  stays in `signoff/pending` until the released top is measured. The
  second M6 set also brought sign-off's single-node figure from 4.36% to
  2.93% (VDD) and from 4.00% to 2.94% (VSS); these stay `tool:` rows.
- **Top hold cells.** On the first run's top they take 2.02% of the cell
  area (`make area-report`), over the release's aim of 2.0% and against
  1.57% in release 1.1; the tree stage placed 836 hold buffers, against
  769 on the scratch top built on release 1.1's partition views. The
  cause is not yet known.
- **Budgets.** On the first run's layouts `make budgets` keeps every
  budget (`BUDGETS PASS: 36 port groups over 4 copies`): `u_port0`'s
  inputs are at -1.2 ps against -5 ps (release 1.1: -3.3 ps), and the
  least hold margin is 2.5 ps (`u_port1`'s `s_` and `n_` inputs). The
  repaired top's budgets are not measured yet.

Release 1.1 is open:

- **Setup margin at the top.** Balancing the H-tree taps at SS and FF
  together, which keeps the budgets, spreads the taps to 15.3 ps at SS
  (within the 20 ps limit). The two spine taps are 6.2 ps apart there,
  and the top's worst setup path runs from one to the other: +5.9 ps at
  SS, against +15.9 ps on a scratch build balanced at SS alone, which
  missed the input hold budget of `u_port0` by 0.1 ps (`runs/release_1_1.rst`,
  H-tree after the release run).
- **Top drop over both grids.** `make ir-flat` on the final top, with
  both levels' sign-off power, passes: 1.10% (VDD) and 1.14% (VSS) at the
  worst cell against 2%, and 0.25% and 0.24% at the top's own cells
  against 0.8%. At the partitions' M5 straps it reads 0.92% on both
  rails, over the top's 0.8% share, which stands in `signoff/pending`.
- **Partition power** fell only from 53.66 to 53.60 mW. The SRAMs' fixed
  36.5 mW is most of it, so the recovered hold cells save little power.
- **Top chains 16 and 17** stay 2,948 and 191 flops long, because chain 17
  holds every `pclk` register and no chain may mix clocks. The partitions'
  chains (3,137 and 3,138 flops) set the shift length, so the top's two
  add no cycles.
- **Mutants.** The top's sign-off draw leaves no survivor (the run of
  33d9465 drew one in control, `xdb_tag_alloc.sv` line 189), and the
  extra draws with `--seed 2` and `--seed 3` leave those listed in
  `runs/release_1_1.rst`. The bench is
  held at the locked one, so none is answered by a new test yet.

The `ir` and `drc` rows of the top are those of release 1.0, tried again
on the release 1.1 layout with the same figures:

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
  On the release 1.0 run `make ir-top`, which leaves the partitions' nodes
  out, gave 0.57% on VDD and 0.29% on VSS.
- **Top, `drc` M4.W.3 (`tool:` row).** 1,076 markers, each the M4
  enclosure of a partition grid via onto an SRAM's M4 supply bar. The SRAMs
  have no layout; the partition's own run takes their empty cells as their
  LEF pins and passes, while the top's leaves them empty inside the
  partition's GDS. Drawing the LEF pins into those cells was tried both
  ways and fails at one level or the other (`runs/closure.rst`). `make
  drc-nested`, which fails on any such marker off the SRAMs, stands in.
- Sign-off's `drc` runs the deck on a sample of 10 um windows (45 of the
  partition's 225, 203 of the top's 1,014). On the release 1.1 layouts
  three draws (the run's and `--seed 2` and `3`) checked 107 of the
  partition's 225 windows and 394 of the top's 1,014 together; the
  others were not checked by it. Every M4.W.3 marker of the top's draws
  lies on a partition SRAM.
- Hold at the top is +21.0 ps at SS and +10.4 ps at FF in release 1.1
  (release 1.0: +5.9 ps at SS). The ECO aims 6 ps, and the full reroute
  after the repair can take part of it back.
- In release 1.0 the partition's setup margin at SS was +1.5 ps at
  sign-off (release 1.1: +17.2 ps, after an ECO from -7.9 ps). It is built
  to the rebuilt input budgets (500 ps south, 650 ps north), and five
  endpoints behind `n_eg_hdr` inputs, whose paths carry two hold buffers
  each, needed the ECO (-22.8 ps after routing). The flat run, which times those paths with the top's
  real arrivals, gives +16.5 ps. The input hold budget is kept by 1.3 ps
  (`u_port1`, -3.7 ps against -5 ps).
- The first whole top run of release 1.0 failed its `record` check alone:
  the recorded setup slack (+11.2 ps, earlier layout) was out of date
  against +40.9 ps. The figures were recorded again and the top's run
  repeated on the same layouts (`runs/release_1_0.rst`).
- A top sign-off run that starts while the partition's run is emptying its
  folder counts the partitions at 0 mW with only a note, and passes `ir`
  falsely. `make signoff` starts the top's run only after the partition's
  has ended.
- Two clean builds of the release 1.0 partition are byte for byte the
  same through its ECO stage (`runs/closure.rst`). Release 1.1's
  partition came out byte for byte the same through its finish stage and
  timing views in the runs of 33d9465 and bec429f (only the GDS stream
  differs), and its top the same from placement through finish in the
  release run and a scratch build of a630bc2 (`runs/release_1_1.rst`).
- The top's bench catches survivor 105 (a stage valid bit without reset)
  only with a reset held for one clock edge in scan mode, which the
  specification allows there (Scan and test). A functional-mode reset
  lasts at least two edges inside the block, and by the second the stage
  ahead is clear, so such a reset cannot show that mutant.
- The hand-off SDC views name one reference register for each clock,
  picked with the three corners loaded, while sign-off picks one at each
  corner. On the release 1.1 layouts the two differ by at most 0.38 ps
  (the bridge's `clk` at SS), which the chip's port budgets lose or gain
  at that corner (`doc/integration.rst`, Hand-off views).
- The SPEF of the three corners are identical, since the kit has one set
  of extraction rules; corners differ only in the cell Liberty.
- The locked cell limits (48,000 and 22,000) stand at twice the statement
  of work's estimates, while the corrected plan (specification, Structure)
  is about 49,000 and 18,000 cells.
