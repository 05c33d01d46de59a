# Kouvola-XDB

Kouvola-XDB is the domain-ID rewrite bridge of a multi-host PCIe Gen5 fabric
switch, in ASAP7 at 1.0 GHz. One bridge serves four x16 ports: each port
partition (`xdb_port`) takes parsed TLP headers from its transaction layer on
the south edge, maps requester IDs and addresses into the fabric's global
space, prepends a fabric header and sends them north to the crossbar, and maps
the return traffic back. A spine (`xdb_spine`) between the partitions holds the
APB3 slave, the table-write broadcast, the event counters and the first-error
capture.

Release 1.2 builds the RTL of commit e8f9e1d, which mends three faults
of the earlier RTL against the interface specification: a completion
checked at the edge of its tag's table write, a TABLE write held open
across an APB reset, and `err_code` and `err_hdr` at a reset edge. Its
layouts are those of commit db12937 (`runs/release_1_2.rst`, last
sections; `signoff` 1.6d):

- `xdb_port` is **SIGNOFF PASS** (27 checks; setup +12.4 ps at SS, hold
  +7.0 ps at FF, 53.48 mW).
- `xdb_bridge` is **SIGNOFF OPEN**, not signed off: 26 checks pass, among
  them `electrical`, `goals` (die 96,881 um2), `slack` (+27.3 ps setup
  at SS, +8.6 ps hold at FF) and `power` (216.5 mW). The two open checks
  are the `tool:` rows `ir` and `drc` (see Open items), where `make
  ir-flat` and `make drc-nested` stand in and pass.
- Every own check passes on these layouts (`make signoff`'s list:
  four-state reset, scan shift of both levels, flat timing, clock,
  area, spares, ir-flat, drc-nested), `make budgets` keeps every
  partition budget, and `make handoff` passes (24 views).

The stages up to the top's routing ran in the clean-checkout release
run of commit 3e7c75a, whose stage inputs equal those of db12937; only
the ECO stage changed after it. The top's ECO stage routes every signal
wire again after its repair and, from commit f484d3e, runs a second pass
on its own result when that result misses timing or a slew or
capacitance limit, as it did here (-5.0 ps setup after the first pass,
+27.3 ps after the second). The second pass was run with the
Makefile's command by hand, after a session stop had ended `make`'s run
of it. `make signoff` at commit 54d6e7b, whose flow files are those of
db12937, rebuilt nothing, repeated both verdicts and the own checks,
and ended with status 0 (`runs/release_1_2.rst`).

Earlier layouts of the mended RTL are not signed off: those of commit
9d6bdf5 fail the top's `goals` (die 96,917 um2) and `make flat-timing`
(-119.9 ps at SS), those of 3e7c75a with its one-pass ECO the top's
`electrical` (a `scan_en` net 340 um long, 0.43 ns of slew against
0.32 ns), and those of the ECO of 6efd939 the top's `slack` (-6.1 ps at
SS, lost in the reroute after the repair); the release runs of commits ba82095 and 604ef45 built the RTL of a6a2150.
Release 1.2 adds spare-cell clusters to both levels for metal-only
changes (specification, Spare cells), a second set of M6 straps to the
top grid (specification, Power), a slew limit at every partition input
of its timing views, the partition output hold budgets at the top's
repair stages (specification, Partition budgets), and an ECO stage that
allows for the distance between its reference registers and sign-off's.

Release 1.1 is the layouts of commit bec429f with the documents of commit
2843dc6, whose run record is `runs/release_1_1.rst` (commit 7685e20).
Release 1.0 is the layouts of commit 639e09b with the documents of commit
5e33251 (`runs/release_1_0.rst`).

<img src="runs/pictures/xdb_bridge_route_3e7c75a.png" width="300" alt="xdb_bridge routed">

Top level after detailed routing, before the ECO stage: four partition
columns, mirrored in pairs about the spine, with the H-tree on M6 and M7
(release run of commit 3e7c75a). The final picture of the top, after the
two-pass ECO, is `runs/pictures/xdb_bridge_final_db12937.png`; the partition
came out byte for byte as in the run of 9d6bdf5, whose final picture is
`runs/pictures/xdb_port_final_9d6bdf5.png`.

## Targets and results

The table compares the statement of work's targets with the layouts of
commit db12937 (`runs/release_1_2.rst`, `signoff` 1.6d): partition SIGNOFF
PASS, top SIGNOFF OPEN on its two `tool:` rows.
Slack figures rest on the typical-only SRAM views with a 10% derate, so they
are estimates.

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, 1.0 GHz, partition | WNS >= 0 | sign-off +12.4 ps (release 1.1: +17.2 ps) |
| Hold at SS and FF, partition | >= 0 | sign-off +17.5 ps at SS, +7.0 ps at FF |
| Setup and hold, top | >= 0 | sign-off setup +27.3 ps at SS; hold +32.7 ps at SS, +10.4 ps at FF in `func`, +8.6 ps at FF in `scan` (partitions timed by their Liberty views; layouts of 3e7c75a: +17.1 ps setup, and -6.1 ps after the one-pass ECO of 6efd939) |
| Setup and hold, flat over both levels | >= 0 | setup +12.4 ps at SS, hold +7.0 ps at FF (`make flat-timing`); see the flat-run table below |
| Latency, south to north and back | <= 9 cycles | 6 cycles (`FIGURE latency_cycles`) |
| Throughput per direction per port | 1 header/cycle | 1.0 on all eight streams (`FIGURE headers_per_cycle`) |
| Partition size | estimate about 24,000 cells; corrected plan about 49,000 (trial synthesis at `NUM_WINDOWS` = 4, specification, Structure) | 51,301 logic cells |
| Spine and top's own logic | estimate about 11,000 cells; corrected plan about 18,000 | 17,107 logic cells |
| Partition outline | at most 20,035 um2 (goal) | die 82.08 x 244.08 um (20,034 um2), core 81.0 x 243.0 um, 3.00:1, unchanged |
| Top outline | at most 96,882 um2 (goal) | die 386.658 x 250.56 um (96,881 um2), sign-off's `goals` passes (layouts of 9d6bdf5: 96,917 um2) |
| Channels between partitions | <= 10 um | 8.05 to 8.14 um |
| Tap spread at SS | <= 20 ps | 13.3 ps flat at SS, 4.5 ps at FF (`make clock-report`) |
| Skew over all flops | <= 100 ps | 62.1 ps flat at SS |
| Insertion, root to any flop | <= 600 ps | 493.3 ps flat at SS |
| Power | release 1.2: within 1% of release 1.1's 53.60 and 217.0 mW | partition 53.48 mW, top 216.5 mW (sign-off workload) |
| Hold buffers | < 10% of cell area; release 1.2 aims at 3.5% (partition) and 2.0% (top) | partition 2.96%; top 1.95% (`make area-report`; layouts of 9d6bdf5: 2.44%; release 1.1: 2.99% and 1.57%) |
| SLVT share | <= 35% of cells | top 0.26%, partition 0.13% (`make area-report`) |
| Spare cells | about 2% of cell area, every cell within 20 um of a full cluster (specification, Spare cells) | partition 115 clusters, 1.96%, reach 12.0 um; top 68 clusters, 3.47%, reach 18.4 um (`make spare-check`) |
| Static IR drop | 1.2% partition, 0.8% top, 2% both | partition 0.58% at sign-off; by `make ir-flat` on the final top every cell 0.71% (VDD) and 0.74% (VSS) at most, the top's own cells 0.30% and 0.29%, and 0.42% on both rails at the partitions' M5 straps, within the top's 0.8% share (sign-off's top figure is a `tool:` row) |
| Coverage | 90% lines and branches | 99.7% lines, 99.6% branches (top sign-off, every module) |
| Mutants | 26 of 30, 14 of 20 in control | partition 30 of 30 and 20 of 20 in control; top 30 of 30 and 19 of 20 (control survivor `xdb_tag_alloc.sv` line 189, `age[i] != 2'd3` stuck at 1); the extra draws of release 1.1 repeated with their seeds are in `runs/mutant_survivors.rst` |
| Partition port budgets | rebuilt budgets within those the partition was built to | kept (`make budgets`): `cfg_` inputs at most 472.4 ps after the clock against 600 ps, least margins 2.7 ps on the inputs' hold minimum and 14.9 ps on setup (layouts of 9d6bdf5: four missed) |

The flat runs (`make flat-timing`) read both levels' final netlists and
sign-off's extracted parasitics of the layouts of db12937:

| Mode | Corner | Setup WNS | Hold WNS |
|---|---|---|---|
| func | SS | +12.4 ps | +26.7 ps |
| func | TT | +136.7 ps | +17.6 ps |
| func | FF | +198.2 ps | +7.0 ps |
| scan | SS | +5,272.1 ps | +26.7 ps |
| scan | TT | +5,486.9 ps | +17.6 ps |
| scan | FF | +5,606.6 ps | +7.0 ps |

RTL freeze: the RTL is frozen at commit e8f9e1d, whose three mends of the
RTL of a6a2150 each come with a test that failed before them
(`runs/release_1_2.rst`). Later RTL changes need a reason from a report, a
review or a failing test.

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
| `runs/experiments/` | scripts of one-off experiments, outside the build and CI; the commit that added each, and the run record that cites it where one does, name the layouts it read |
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
| `make eco-port`, `make eco-bridge` | timing, slew and capacitance ECO on the routed database, a copy when nothing needs repair; each net with a pin over its slew limit is globally routed again on its own before every signal net is routed again |
| `make test-checks`, `make test-floorplan-check`, `make test-budgets`, `make test-handoff` | each own check on its bad input, expected to fail |

`make ci` holds the partition to its floorplan and scan targets after its
clock tree, where the chains are stitched again: chain ends and flop
count, lengths within four flops, no synchronizer or spare flip-flop in a
chain, and each clock leaf entered once by the chains. It also runs the
spare check on the partition's placement and clock tree stages.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Open items

Each miss of a sign-off run that is not the project's to mend stands
in `signoff/pending` with its figure and reason. In release 1.2
(`runs/release_1_2.rst`):

- **Top sign-off is OPEN, not PASS.** On the layouts of db12937 the
  top fails only its two `tool:` rows, `ir` and `drc` (below); `make
  ir-flat` and `make drc-nested` stand in and pass. Sign-off's own
  verdict is therefore not SIGNOFF PASS.
- **Design-rule repair of the route stage under case analysis.** The
  route stage repairs design rules with `scan_en` and `scan_mode` held
  at 0 by the `func` mode's case analysis, so it does not see the test
  nets; placement and, from commit eca802a, the ECO lift those
  constants. On the layouts of 3e7c75a a `scan_en` net was left 340 um
  long by the route stage (0.43 ns of slew against 0.32 ns); the ECO
  routed it again on its own (90.7 um on M6), and the full reroute that
  follows its repair cost a `scan_out[13]` path 22 ps, which the ECO's
  second pass won back (+29.8 ps on that path at sign-off of db12937).
  The route stage itself is unchanged.
- **Second ECO pass by hand.** The top's second ECO pass of db12937 was
  run with the Makefile's command after a session stop had ended
  `make`'s run of it; a clean build of these layouts with one `make`
  has not run. `make signoff` ran as one command at commit 54d6e7b on
  these layouts (no flow stage rebuilt) and ended with status 0
  (`runs/release_1_2.rst`).
- **Metal-only trials.** The top's trial ran on the layouts of db12937
  (`make spare-trial-bridge BRIDGE_ECO_THREADS=6`): `frozen`, `equiv`,
  `routing` and `lvs` pass and `drc` is open on its `tool:` row (1,152
  M4.W.3 markers, all on the partitions' SRAMs by `make drc-nested`).
  Its first session stopped with DRT-1231 on an untouched scan-enable
  pin and the second routed with 0 markers. The partition's trial ran
  on the layouts of 9d6bdf5, whose partition is byte for byte that of
  db12937, and passed `frozen`, `equiv`, `routing`, `drc` and `lvs`.

- **Bench of commit 31e09ba.** The `tags` run has a directed case in
  which a lone timeout must be each port's only first-error capture,
  with its tag and generation in ERRH1 (`runs/timeout_report.rst`). It
  fails with the ingress or the egress timeout header of `xdb_report`
  left unloaded, which every run of the earlier bench passed. CI passed
  on it, and sign-off's `gatesim` of the partition passed on its
  synthesized and clock-tree-stage netlists; `gatesim` on the final
  netlists and the full sign-off of both levels have not run with this
  bench (the layouts of db12937 were judged with the bench of 54d6e7b).
- **Benches at other `NUM_WINDOWS`.** The bench runs only at the built
  value 4. With `NUM_WINDOWS` set to 16 in a scratch copy its
  configuration leaves address translation entries unwritten and the
  `tags` run stops on the bench's own check at cycle 4545, so no bench
  run exists at 8 or 16 windows.

Items carried from release 1.1:

- **Setup margin at the top.** Balancing the H-tree taps at SS and FF
  together, which keeps the budgets, spreads the taps to 15.3 ps at SS in
  release 1.1, 14.9 ps on the layouts of 9d6bdf5 and 13.3 ps on those
  of db12937 (limit 20 ps). In release 1.1 the top's worst setup path
  ran between the two spine taps (+5.9 ps); on the layouts of db12937
  sign-off reads +27.3 ps, from the spine's core reset synchroniser to
  an event counter, and +29.8 ps on `u_port3`'s `scan_out[1]` to
  `scan_out[13]`.
- **Partition power** fell only from 53.66 to 53.60 mW. The SRAMs' fixed
  36.5 mW is most of it, so the recovered hold cells save little power.
- **Top chains 16 and 17** stay 2,948 and 191 flops long, because chain 17
  holds every `pclk` register and no chain may mix clocks. The partitions'
  chains (3,137 and 3,138 flops) set the shift length, so the top's two
  add no cycles.
- **Mutants.** Release 1.2's bench answers the survivors of release 1.1's
  extra draws with new traffic or an argument for each
  (`runs/mutant_survivors.rst`); one (top seed 3, counter bit 26) stays
  open. The release run's top draw leaves control survivor 94
  (`xdb_tag_alloc.sv` line 189), which its limits allow.

The `ir` and `drc` rows of the top are those of release 1.0, tried again
with `signoff` 1.6d on the layouts of db12937:

- **Top, `ir` (`tool:` rows on VDD and VSS).** Sign-off's drop analysis
  gives each instance one node, so each partition's whole 53.5 mW enters
  at the one point of its M5 pin straps nearest its centre, which reads
  20.4 mV (2.92%) on VDD and 20.6 mV (2.94%) on VSS there on the layouts
  of 9d6bdf5, 3e7c75a and db12937 (release 1.1: 4.36% and 4.00%, before the top grid's second
  M6 set). The partition's abstract already gives all 15 M5 straps
  as pin shapes and every M6 strap lands on them, so no change of the
  abstract spreads the load (`runs/closure.rst`). `make ir-flat` stands
  in. It places every cell and grid shape of the four copies into the top,
  so that each partition draws its current through its own grid and the
  top's M6 and M7 straps, and it holds every cell to 2% and the
  partitions' M5 straps and the top's cells to 0.8% (`runs/flat_ir.rst`).
  On the release 1.0 run `make ir-top`, which leaves the partitions' nodes
  out, gave 0.57% on VDD and 0.29% on VSS.
- **Top, `drc` M4.W.3 (`tool:` row).** 1,152 markers on the layouts of
  3e7c75a and db12937 (9d6bdf5: 1,214; release 1.1: 1,076), each the M4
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
- Hold at the top is +32.7 ps at SS and +10.4 ps at FF in `func` on the
  layouts of db12937, and +8.6 ps at FF in `scan`, from `scan_en` into
  the spine's scan flops (3e7c75a: +32.9, +10.6 and +9.5 ps; release
  1.1: +21.0 and +10.4 ps in `func`). The ECO aims 6.7 ps there, and the full reroute
  after a repair can take part of it back.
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
  corner. On the layouts of db12937 their mean arrivals differ by at
  most 0.93 ps (the bridge's `clk` at FF; 604ef45: 0.43 ps; release
  1.1: 0.38 ps at SS),
  and their late and early arrivals, which the port checks count from,
  by at most 1.86 ps (the partition's `clk` at SS), against a least
  port margin of 2.7 ps (`doc/integration.rst`, Hand-off views).
- The SPEF of the three corners are identical, since the kit has one set
  of extraction rules; corners differ only in the cell Liberty.
- The locked cell limits (48,000 and 22,000) stand at twice the statement
  of work's estimates, while the corrected plan (specification, Structure)
  is about 49,000 and 18,000 cells.
