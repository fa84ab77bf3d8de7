# Secunda-MST

Secunda-MST is an eight-input HDMI 2.0 to four-lane HBR3 DisplayPort MST
converter in ASAP7 with a 1.0625 GHz core clock. Each HDMI port partition
(`hdmi_port`) aligns, decodes and descrambles two TMDS characters per channel
per cycle, extracts timing and BCH-checked data-island packets and carries
the pixels into the core clock as packed main-stream symbols. It is hardened
once and placed eight times along the south leg of an L-shaped block. The top
(`secunda_mst`) buffers each stream in its own 256 x 64 SRAM rate buffer,
measures each stream's rate, and packs the streams into the 64-slot MTPs of
the link with fractional fill, behind a core clock trunk with 13 regional
clock gates.

![Routed top level, revision 2](doc/img/secunda_mst_eco1_final.png)

The picture is the routed top of revision 2, drawn by `make
picture-secunda_mst_eco1` and scaled to 900 pixels with ImageMagick.
Revision 1's picture, drawn the same way by `make picture-secunda_mst`, is
`doc/img/secunda_mst_final.png`.

Release 1.2 holds two revisions of the top. Revision 1 is the top of
release 1.1, which `make` still builds bit for bit. Revision 2 is made from
its routed database by ECO 1, after hand-off: the error counters of the
core register block (the words dropped of each `RB_STATUS`, `UNDERFLOWS`
and `PARITY_ERRORS`) hold at all ones until their reset instead of
wrapping, and the top node's `ID` reads 0x5EC00002. The ECO is a script
on the routed top that adds 305 cells in free sites beside the counters,
moves, resizes and removes no placed cell, and routes only the 719 nets
whose pins change (*ECO 1: error counters that hold at all ones*,
`doc/eco1.rst`).

Both levels and the ECO are **signed off** by the sign-off command, and
the block meets every target of its plan but one. One `make signoff` from
a clean checkout of commit 49010b2 (run 24) gave SIGNOFF PASS at the
partition, at the top of revision 1 and at the ECO, in both modes at SS and
FF, and every project check passed on both revisions. The ECO's release
bars (`signoff run signoff/secunda_mst_eco1.toml --release`) then passed
on the same checkout; those of the partition and of revision 1 passed in
run 22 on layouts that are bit for bit the same. That commit is release
1.2. The one open target is the top's global overflow, 7 tracks
over the adjusted capacity with no marker after detailed routing, which
the ECO leaves as it was.

## Targets against measured results

The targets of the specification are listed below against what was
measured on both revisions. Every figure comes from run 24, one `make
signoff` in one go from a clean checkout of commit 49010b2 (release 1.2):
the sign-off runs of the partition, the top and the ECO, the flat runs
named in the run's record, and the scan shift checks. Timing is with
extracted parasitics, 5% derates and the specification's uncertainty.

| Target | Limit | Release 1.1 (revision 1) | ECO 1 (revision 2) |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | **SIGNOFF PASS** | the same partition |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |
| Setup at SS, both modes | no negative slack | +305.2 ps partition, +52.8 ps top | +44.4 ps |
| Hold at SS and FF, both modes | no negative slack | +13.6 ps partition, +9.1 ps top | +8.1 ps |
| Flat timing across the hierarchy, both modes, SS and FF | no negative slack, every register timed | setup +52.8 ps, hold +9.1 ps (func); shift +709.4 ps and +9.1 ps; 0 registers without a clock | setup +44.4 ps, hold +7.4 ps (func); shift +709.4 ps and +7.4 ps; 0 registers without a clock |
| core_clk insertion, every sink with partition leaves | at most 595 ps | 575.2 ps (a lockup latch's opening edge) | 575.4 ps |
| core_clk skew across the domain | at most 100 ps | 79.2 ps (FF) | 79.0 ps (FF) |
| rx_clk0..7 and link_clk insertion and skew | 350 ps, 80 ps | 180.1 and 6.0 ps, 62.7 and 1.0 ps | 180.1 and 6.0 ps, 62.7 and 1.0 ps |
| Enable setup slack at the 13 gates | no negative slack | 437.3 ps (packer) to 640.2 ps | 437.3 ps to 640.2 ps |
| core_clk flops behind a regional gate | at least 80% | 93.05% (of 13,161) | 93.05% (of 13,161) |
| SLVT share of cells | at most 32% | 1.24% of 197,650 | 1.24% of 197,955 |
| Static IR drop | 0.5% partition, 2.5% top | 0.18% partition, 2.42% top | 2.42% |
| DRC and LVS | clean | 0 judged markers and LVS clean at both levels | 0 judged markers, LVS clean |
| Throughput, `bench_mtp_cycles` | at most 64 | 64 | 64 |
| Coverage of lines and branches | at least 90% | 100% and 100% partition, 94.3% and 93.0% top | 94.3% and 92.9% |
| Mutants killed, all and control | sign-off's bars | 96.7% and 90.0% partition, 90.0% and 90.0% top | 90.0% and 90.0% |
| Scan shift through every chain | every chain passes | 4 chains (3,705 flops) partition, 38 chains (39,953 flops, 29 lockup latches) top | 38 chains (39,953 flops) |
| Hand-off views read back | every check | 20 of 20 checks at each level, 12 spoiled cases caught | 20 of 20 checks, 12 spoiled cases caught |
| Partition cells | about 16,000 at depth 24 | 15,999 at synthesis, 18,617 placed | the same partition |
| Top cells | about 39,000; ceiling 32,000, sign-off's bar 1.5 times that | 38,685 at synthesis, 48,706 placed | 38,842 at synthesis, 49,011 placed |
| Whole block, placed | about 192,000 | 197,650 cells, flat | 197,955 cells, flat |

The ECO's own targets are goals of its sign-off configuration on the
comparison with release 1.1's routed DEF, each with its reason in the
ECO's description.

| ECO target | Goal | Measured |
|---|---|---|
| Cells added | at most 305 (289 gates, 16 taps) | 305 |
| Cells moved, removed, resized | 0 | 0, 0, 0 |
| Nets routed again | at most 719, the nets whose pins change | 719 |
| Ports, pin shapes, pin order, outline, placement, clock tree | unchanged | unchanged |

## What is closed and what is open

Closed:

- ECO 1 (release 1.2). `eco/eco1/` holds the patch of the RTL and of the
  tests, which `make` applies to a copy of the tree, and the ECO script on
  release 1.1's routed top. The interface specification gives the
  registers of both revisions (section 9.5). The script builds each hold
  signal from the registers and ports that the RTL names, taps resets and
  ports by buffers at their drivers, holds every other net's wire as
  special wiring while the changed nets are routed, and moves any new cell
  that the held wires shut in. Its sign-off configuration
  (`signoff/secunda_mst_eco1.toml`) includes the top's locked limits, a
  frozen table from release 1.1's routed DEF and the ECO's goals, and its
  equivalence checks compare the ECO's netlist with the patched RTL and its
  synthesis. Run 23 records the five builds that it took, and run 24 the
  release run.
- The patched testbench reads the new ID and drives one rate buffer's words
  dropped to 0xFFFF through real drops, checks that the count holds with
  its interrupt bit still set, and that its port's region reset clears it.
  A second bench (`make eco1-counters`) sets `UNDERFLOWS` and
  `PARITY_ERRORS` near the top through the hierarchy, makes real
  underflows and parity errors, eight in one cycle among them, and checks
  that each holds at all ones and clears on its reset. It fails on
  release 1.1's RTL (`make test-eco1-counters`). The release-1.1 bench
  still passes on release 1.1.
- The project's own checks pass on the ECO's layout: flat timing with the
  unchanged partition, the clock table, the shares, the scan shift
  simulation through every chain and the four-state check of the patched
  RTL, as well as the read-back of its hand-off views.
- Release 1.1, as recorded in run 22: the design and interface
  specifications, the integration notes, the review table, the clock trunk
  plan and its measured latencies, both levels from RTL to GDS with their
  hand-off views, core_clk insertion at every sink with the lockup latches
  at their opening edge (run 18), every register timed in flat timing
  (run 19), the hand-off views read back (run 20), the surviving mutants'
  tests (run 21), and the top's grid, hold repair and partition view
  accuracy (runs 14 to 16).
- The layout tool's own commands are called through procedures in
  `tools/layout_commands.tcl` and, for the ECO, `tools/eco_commands.tcl`.
- CI passed on a clean checkout of commit 2e0bad0, whose sources are those
  of 49010b2, in 13.7 minutes, with the ECO's design and bench checks, its
  counters bench and four-state check beside the levels' own, while run 24
  ran beside it.

Open, with its row in `signoff/pending`:

- **Global overflow of the top** (`top_global_overflow`): 7 tracks over
  the adjusted capacity at the top's only global route, one each on seven
  horizontal edges of the bus strip, five of them in the column at x
  147.6 um, with free tracks beside them; detailed routing leaves no
  marker. It was 2 in release 1.0 and moved with the latches' clock wires.
  The ninth attempt, the VDD and VSS straps of M5 half a pitch apart, moved
  it to other strip edges and left it at 6 on the first build of the latch
  fix (run 18). The ECO routes only its own nets, so revision 2 carries the
  same figure.

Known weaknesses, found by the testbenches' authors, by the project's own
checks or by reasoning:

- The ECO's testbench was written from the interface specification by an
  engineer other than the author of the RTL patch, who saw the new counter
  lines of the patched RTL while looking up register names for the
  counters bench, and used one of them for an extra check of the clamp.
- The counters bench reaches inside the design to start the 32-bit
  counters near the top and to corrupt SRAM words, since 2^32 errors cannot
  be simulated and parity errors cannot be made from the ports. It checks
  the RTL only, not the ECO's netlist, which rests on the equivalence
  checks. Its cycle with eight parity errors comes from the burst of reads
  when the link opens with full buffers, and the bench fails with its own
  message if the packer's read order no longer gives one.
- The ECO's new cells sit where the free sites were, and 6 of them moved
  away from their registers where the held wires shut in a pin. The new
  wires run at the kit's spacing beside the clock nets, whose wider
  spacing holds only between clock wires of their own.
- The ECO's sign-off run in `make signoff` compares its figures with
  `runs/signoff.csv` rather than recording them, so that the top's and the
  ECO's runs, which go side by side, never write the file together.
- The balance pads and the trunk pass the falling edge later than the
  rising edge, so a sink that uses the falling edge must be placed by hand
  on the tree, as the latches are. Pads built as inverter pairs were not
  tried.
- The top's IR drop lies 0.08 points under its 2.5% share, at the SRAM
  on the west leg's edge, and rests on the assumed 4 mW per SRAM.
- The flat shift sessions hold the gates' SE pins at 0, which also times
  the gates' enable checks in shift, a small pessimism. The count of
  unclocked registers checks that a clock edge arrives, not that every
  check of the register is made.
- The hand-off views are written in `func` only, so `test_mode` and
  `scan_en` are untimed in them, and only 9 top pins and 6 partition pins
  are routed by the read-back. The SPEF and hand-off SDC are not read back.
- The 4K60 frame run uses a 3-line vertical blank instead of 90 to keep the
  testbench within its time budget; a 25-line blank on a second port checks
  that the rate is held.
- Five top mutants and three partition mutants survive, the same in both
  revisions. One top mutant (the underflow toggle's reset value) and one
  partition mutant (the lock hit counter's code) are argued equivalent. Two
  in the payload calculator's MTP count change only the saturation flag,
  which needs a window of about 83 ms. One in the packer's count of slot
  pairs in flight delays a pair by a cycle with no effect at the ports, and
  one holds the state of rate-buffer region 10 so that it runs four cycles
  early (run 21). The two other partition mutants need a stream that the
  source model cannot make or a finer heartbeat check. The top's bench
  holds twelve runs, the most that the sign-off command takes.
- The DRC deck ran on sampled windows only (285 of the top's 1,421).

## RTL freeze

The RTL was frozen at commit 8997a79. Since then it has changed once, for a
failing test: the partition's timing unit now counts VSYNC that is high when
characters become valid again as a frame start, as the interface
specification defines (commit 375cfd9), and each regional gate carries an
assertion outside synthesis. The partition's outline (49.788 x 93.96 um,
4,678.1 um2) and the top's L (bounding box 484.542 x 281.610 um, die area
71,457.9 um2) stand as goals on `die_area_um2` in the specification's
limits.

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | design specification (`plan.rst`), interface specification, integration notes, review table, clock trunk plan, clock figures, scan chain table, constraint notes, and the description of ECO 1 (`eco1.rst`) |
| `rtl/` | SystemVerilog RTL of release 1.1: `common/` wrappers and shared units, `port/` the partition, `top/` the top level |
| `eco/` | ECO 1: the patches of the RTL and tests, the ECO script, and its make rules and checks |
| `model/` | reference models of both levels and the SRAM simulation model |
| `tb/` | self-checking testbenches of both levels and the ring master |
| `tests/` | the project's own checks (four-state reset check, scan shift simulation, flat timing, clock table, shares, hand-off read-back) and the failing cases that each must catch |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, trunk, region balance, routing and check scripts, and the flow settings of each level by stage |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations of the partition, the top and ECO 1, the specification's limits, the bump feed points and the pending list |
| `designs/` | design files of both levels for the sign-off command |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command's lock, design, bench, mutant and coverage checks
on both levels and, beside them, ECO 1's design and bench checks on its
patched copy with its counters bench, that bench's failing case and its
four-state check. It takes the partition through synthesis, floorplan,
scan and global placement with its constraint and floorplan checks and an
equivalence check of the placed netlist, runs the four-state reset check of
both levels with its failing cases, runs the early sign-off of both levels,
takes the partition to GDS for its scan shift check and that check's
failing cases, and times the routed partition flat in both modes at SS and
FF with the count of registers without a clock. CI passed on a clean
checkout of commit 2e0bad0 in 13.7 minutes on 15 cores, while run 24 ran
beside it.

`make signoff` builds both levels to GDS and then ECO 1 from the top's
routed database, with the hand-off views and pictures of all three. It
signs off the partition, then the top and the ECO side by side (the
levels' runs recorded, the ECO's compared with its recorded figures), and
then runs the project's own checks on both revisions: the four-state reset
check, the scan shift simulation through every chain (which also writes
the chain table of the integration notes for revision 1), flat timing
across the hierarchy in both modes at SS and FF with the count of
registers without a clock, the clock table and the gated-flop and SLVT
shares, each with its failing case, the read-back of the hand-off views
with its spoiled cases, and the ECO's counters bench with its failing
case. Run 24 is that target in one go from a clean checkout, on 15 cores
with `NUM_CORES=8`, ending without error after 138 minutes. `make
handoff-LEVEL` writes a level's GDS, abstract LEF, Liberty at SS, TT and
FF (one session a corner, from constraints without driving cells),
netlist, SPEF and the constraints of each mode into
`build/LEVEL/handoff/`, with `secunda_mst_eco1` as the level of revision
2; the integration notes list them. Each stage is redone when the
content of its inputs changes, and restarts from the saved database of the
stage before it.

The project needs the installed `signoff` command (sign-off, version 1.6d),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD and
OpenSTA, KLayout, ImageMagick for the picture's scaling, Verilator, Python
3 and the four tools named in `tools/README.rst`. `build/` is a working
folder and is not committed.
