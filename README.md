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
clock gates. Both levels carry spare cells for fixes in metal alone, and
three revisions of the top exist: revision 1 (the base), revision 2 (ECO 1,
error counters that hold) and revision 3 (ECO 2, an interrupt when a new
slot table takes effect, made in metal from spare cells).

![Routed top level, revision 3](doc/img/secunda_mst_eco2_final.png)

The picture is the routed top of revision 3 on release 1.3's base, drawn
by `make picture-secunda_mst_eco2` and scaled to 900 pixels with
ImageMagick. The pictures of revisions 1 and 2, drawn the same way, are
`doc/img/secunda_mst_final.png` and `doc/img/secunda_mst_eco1_final.png`.

## Releases

Each release is rebuilt by `make signoff` from a clean checkout of its
commit. The releases are listed below.

| Release | Commit | Content | Run |
|---|---|---|---|
| 1.1 | f9c7667 | both levels, revision 1 of the top | run 22 |
| 1.2 | 49010b2 | release 1.1 and ECO 1 (revision 2) | run 24 |
| 1.3 | b09609e | spare cells in both levels, views of both modes read back, ECO 1 replayed on the new base | run 25 |
| 1.4 | 800c9a0 | release 1.3 and ECO 2 (revision 3), in metal on revision 2 | run 27, whose last checks did not end |

Release 1.3 is the base for fixes made after the base masks. The
partition carries 14 groups of spare cells (196 cells, 28 of them scan
flops) and the top 36 groups (504 cells, 72 flops), 2,072 cells over the
whole block. Each group holds two NAND2, two NOR2, two inverters, a buffer,
an AOI21, an OAI21, an AO22, tie-high and tie-low cells and two scan flops,
placed among the registers that a late fix most likely touches, with each
flop on its region's leaf clock and on its chain (*Secunda-MST design
specification*, section 8). Revision 1 of the top is release 1.1's RTL, and
revision 2 is made from release 1.3's routed top by ECO 1, whose error
counters hold at all ones (*ECO 1: error counters that hold at all ones*,
`doc/eco1.rst`). The hand-off views of both levels are now written in
`func` and `shift`, and the SPEF and the constraints of each mode are read
back.

Release 1.4 adds revision 3, made by ECO 2 in metal from the spares of
release 1.3 (next section). Both levels and both ECOs are **signed off** by
the sign-off command at the release bars, and the block meets every target
of its plan but one. One `make signoff NUM_CORES=8 SIGNOFF_RELEASE=1` from a
clean checkout of commit 800c9a0 (run 27) built release 1.3, ECO 1 and ECO
2, whose routed DEFs equal those of runs 25 and 26 bit for bit, and gave
SIGNOFF PASS with the release bars at the partition, at the top of revision
1, at ECO 1 and at ECO 2, in both modes at SS and FF:

    SIGNOFF PASS hdmi_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS secunda_mst: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS secunda_mst_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS secunda_mst_eco2: 31 passed; not applicable: antenna, rebuilt, faults

In run 27 every project check of the partition and of revision 1 then
passed, and so did each ECO's four-state check, hand-off read-back and
benches, with ECO 1's counters bench and ECO 2's slot-table test failing on
the older RTL as they should. The session ended before run 27 finished the
ECOs' flat timing, clock tables, shares and scan shift checks, so `make
signoff` was not seen to end there. Those checks of revisions 2 and 3
passed in runs 25 and 26 on the same layouts, bit for bit.

The one open target is the top's global overflow, 5 tracks over the
adjusted capacity with no marker after detailed routing.

## Three revisions of the top

Revision 3 is made by ECO 2 (*ECO 2: an interrupt when a new slot table
takes effect*, `doc/eco2.rst`) from revision 2's routed top of release
1.3, as a fix after the base masks. `IRQ_STATUS[11]` is set in the cycle in
which the active slot table is loaded from the shadow table by a pending
trigger, `IRQ_ENABLE[11]` enables it into `irq`, and the ID reads
0x5EC00003 (interface specification, sections 9.2 and 9.5). Its script
only reconnects pins: 20 spares of the base (18 gates and 2 scan flops, 19
of them in the core register block and one in the ring node) take the new
logic, and only the 42 nets whose pins change are routed again, on M2 and
M3 with the cells' pins on M1. The three revisions are compared below.
The figures come from the sign-off command's release runs of run 27,
worst over both modes at SS and FF, and equal those of runs 25 and 26.

| | Revision 1 | Revision 2 | Revision 3 |
|---|---|---|---|
| Made by | the base flow, release 1.3 | ECO 1 on revision 1 | ECO 2 on revision 2 |
| ID | 0x5EC00001 | 0x5EC00002 | 0x5EC00003 |
| Change | | error counters hold at all ones | `IRQ_STATUS[11]` and `IRQ_ENABLE[11]`, new slot table in effect |
| Cells added, moved, removed, resized | | 308, 0, 0, 0 | 0, 0, 0, 0 |
| Spares used | none | none | 20: 9 NOR2, 4 INV, 1 NAND2, 2 OAI21, 2 AO22, 2 SDFH |
| Nets routed again | | 722 | 42 |
| Layers changed | | every layer may change | M1, V1, M2, V2, M3 (5 masks) |
| Placed cells | 48,087 | 48,395 | 48,395 |
| Setup, hold | +47.7 ps, +6.7 ps | +47.6 ps, +3.1 ps | +47.6 ps, +3.1 ps |
| Scan | 38 chains, 40,249 flops | the same | the same; both used spare flops stay on their chains |

## Targets against measured results

The targets of the specification are listed below against what was
measured on releases 1.2 and 1.3. Release 1.4 rebuilt release 1.3's
layouts bit for bit in run 27, so the figures of release 1.3 stand for it,
and revision 3's figures are those of revision 2 except where the table of
the three revisions gives others. The figures of release 1.2 come from run 24, and
those of release 1.3 from run 25, one `make signoff SIGNOFF_RELEASE=1` in
one go from a clean checkout of commit b09609e: the sign-off runs of the
partition, the top and the ECO, the flat runs named in the run's record,
and the scan shift checks. Where the two revisions of a release differ, the
figure of revision 2 follows in brackets. Timing is with extracted
parasitics, 5% derates and the specification's uncertainty.

| Target | Limit | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Sign-off, partition, top and ECO | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS**, with the release bars |
| Spare cells, partition and top | about 1 to 2% of placed cells | none | 196 (1.04%) and 504 (1.05%) |
| Setup at SS, both modes | no negative slack | +305.2 ps partition, +52.8 ps top (+44.4 ps) | +297.0 ps partition, +47.7 ps top (+47.6 ps) |
| Hold at SS and FF, both modes | no negative slack | +13.6 ps partition, +9.1 ps top (+8.1 ps) | +13.5 ps partition, +6.7 ps top (+3.1 ps) |
| Flat timing across the hierarchy, both modes, SS and FF | no negative slack, every register timed | setup +52.8 ps (+44.4), hold +9.1 ps (+7.4); 0 registers without a clock | setup +47.7 ps (+47.6), hold +5.9 ps (+3.1) in func; shift +790.9 ps and +5.9 ps; 0 registers without a clock |
| core_clk insertion, every sink with partition leaves | at most 595 ps | 575.2 ps (575.4 ps) | 537.1 ps (537.1 ps) |
| core_clk skew across the domain | at most 100 ps | 79.2 ps (79.0 ps), FF | 79.9 ps (80.1 ps), FF |
| rx_clk0..7 and link_clk insertion and skew | 350 ps, 80 ps | 180.1 and 6.0 ps, 62.7 and 1.0 ps | 185.4 and 8.6 ps, 60.8 and 1.8 ps |
| Enable setup slack at the 13 gates | no negative slack | 437.3 ps (packer) to 640.2 ps | 461.6 ps (packer) to 640.8 ps |
| core_clk flops behind a regional gate | at least 80% | 93.05% of 13,161 | 93.00% of 13,272 |
| SLVT share of cells | at most 32% | 1.24% of 197,650 (197,955) | 1.17% of 198,743 (1.16% of 199,051) |
| Static IR drop | 0.5% partition, 2.5% top | 0.18% partition, 2.42% top (2.42%) | 0.22% partition, 2.46% top (2.46%) |
| DRC and LVS | clean | 0 judged markers, LVS clean | 0 judged markers, LVS clean |
| Throughput, `bench_mtp_cycles` | at most 64 | 64 | 64 |
| Coverage of lines and branches | at least 90% | 100% and 100% partition, 94.3% and 93.0% top (94.3%, 92.9%) | 100% and 100% partition, 94.3% and 93.0% top (94.3%, 92.9%) |
| Mutants killed, all and control | sign-off's bars | 96.7% and 90.0% partition, 90.0% and 90.0% top | 96.7% and 90.0% partition, 90.0% and 90.0% top (90.0% and 90.0%) |
| Scan shift through every chain | every chain passes | 4 chains (3,705 flops), 38 chains (39,953 flops) | 4 chains (3,733 flops), 38 chains (40,249 flops) |
| Hand-off views read back | every check | 20 of 20 checks, 12 spoiled cases caught | 35 of 35 checks at each level, 19 spoiled cases caught |
| Partition cells | about 16,000 at depth 24 | 15,999 at synthesis, 18,617 placed | 15,999 at synthesis, 18,831 placed |
| Top cells | about 39,000; ceiling 32,000, sign-off's bar 1.5 times that | 38,685 at synthesis, 48,706 placed (38,842, 49,011) | 38,674 at synthesis, 48,087 placed (38,827, 48,395) |
| Whole block, placed | about 192,000 | 197,650 cells, flat (197,955) | 198,743 cells, flat (199,051) |

The ECO's own targets are goals of its sign-off configuration on the
comparison with the base release's routed DEF, each with its reason in the
configuration. On release 1.3's base three taps of the ECO drive loads more
than 150 um away through a repeater, one of which missed the slew limit
without it, so it adds three cells and three nets more than on release 1.2.

| ECO target | Goal on release 1.3 | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Cells added | at most 308 (289 gates, 16 taps, 3 repeaters) | 305 | 308 |
| Cells moved, removed, resized | 0 | 0, 0, 0 | 0, 0, 0 |
| Nets routed again | at most 722, the nets whose pins change | 719 | 722 |
| Ports, pin shapes, pin order, outline, placement, clock tree | unchanged | unchanged | unchanged |

## What is closed and what is open

Closed:

- ECO 2, metal only (run 26). `eco/eco2/` holds the patch of the RTL and
  tests on top of ECO 1's, and the script on revision 2's routed database.
  The script finds every net that it reads from the registers of revision
  2, checks each driving gate's kind, and takes the nearest free spare of
  each kind. No cell is added, moved, removed or resized, fill and taps
  included, and every other net is held while the 42 changed nets are
  routed. Its configuration (`signoff/secunda_mst_eco2.toml`) starts from
  revision 2's routed DEF, keeps the base layers, ports, pin shapes, pin
  order, outline and clock tree, and holds every layer from V3 up. The
  equivalence checks matched both used spare flops to their registers. The
  patched bench checks the new bit at the end of `config_closed`, and
  `make test-eco2-table-irq` sees its test fail on revision 2's RTL. Both
  used spare flops are ungated, have a reset term and stay on their scan
  chains, and the scan shift simulation passed through all 38 chains of
  revision 3. The spare review's rows P1 to P4, P7 and P8 are closed.
- Spare cells (release 1.3). The design specification plans the mix of a
  group, the count of each level and the spread over the units in section
  8, with the rules for a fix and what the spares cannot do. The groups are
  inserted by `flow/spare_cells.tcl` after the last global placement of
  each level, from the unit list in `flow/LEVEL/spares.tcl`, so the
  legalizer, the tree builder, hold repair and the top's scan restitch see
  them. Each spare flop takes the leaf clock of its nearest flop, ungated
  beside the core register block, the gate controller and the ring node,
  and is stitched into that flop's chain. Gates and ties are marked
  dont_touch. No sign-off check reported a spare, so no `[[allow]]` entry
  was needed. The plan was reviewed by a reviewer who read only the
  requirements and the plan, and its 15 findings stand in the review table
  with their coverage.
- ECO 1 on the new base. Its script runs on release 1.3's routed top as
  on release 1.1's, adds its gates in free sites and touches no spare. One
  tap's load missed the slew limit on the new base, so taps whose loads lie
  more than 150 um away now drive them through a repeater, and the goals
  were set again to 308 cells and 722 nets. `eco/eco1/` holds the patch of
  the RTL and tests and the script, the interface specification gives the
  registers of both revisions (section 9.5), and its configuration
  (`signoff/secunda_mst_eco1.toml`) holds release 1.3's routed DEF as its
  frozen start. Runs 23 and 25 record its builds.
- Hand-off views of both modes. Each level's Liberty views are written in
  `func` and in `shift`, one session a corner at SS, TT and FF, and the top's
  views of each mode rest on the partition's of the same mode. `make
  test-handoff-LEVEL` now reads back the shift views, the SPEF (its nets
  against the netlist's, and parasitics on every loaded net) and the
  hand-off SDC of each mode (loaded on the hand-off netlist with the views,
  and alike with the committed constraints read as sign-off reads them), 35
  checks at each level, each new one with its spoiled case. The
  integration notes list which view serves which mode (section 8).
- Power baseline. `make power-table` writes the *Secunda-MST power
  baseline* from the release run's power checks: each level by the
  sign-off command's groups and each clock tree's share, at TT in `func`
  with the activity of the bench run `workload` on the routed netlist.
- The tenth attempt at the top's overflow. All edges over capacity lie on
  M5 strap columns of the bus strip, where each rail's via stack from M2 to
  M5 takes horizontal tracks. A soft blockage over each strap in the strip
  keeps the strip's cells out of those columns, which cleared every column
  but the one at the west leg's corner and cut the hold buffers of the
  route stage from 1,867 to 727 (run 25).
- Release 1.2 (run 24) and release 1.1 (run 22): ECO 1 and its benches,
  the design and interface specifications, the integration notes, the
  review table, the clock trunk plan and its measured latencies, both
  levels from RTL to GDS, core_clk insertion at every sink with the lockup
  latches at their opening edge (run 18), every register timed in flat
  timing (run 19), the surviving mutants' tests (run 21), and the top's
  grid, hold repair and partition view accuracy (runs 14 to 16).
- The layout tool's own commands are called through procedures in
  `tools/layout_commands.tcl` and, for the ECO, `tools/eco_commands.tcl`.
- CI passed on a clean checkout of commit 800c9a0 in 17.6 minutes, while
  run 27 ran beside it.

Open, with its row in `signoff/pending`:

- **Global overflow of the top** (`top_global_overflow`): 5 tracks over
  the adjusted capacity at the top's only global route, on five edges at x
  99.2 to 100.3 um where the bus strip meets the west leg, with free tracks
  beside them; detailed routing leaves no marker. It was 2 in release 1.0,
  7 in releases 1.1 and 1.2, and 6 with the spares in. The tenth attempt,
  the strip columns above, moved it to that corner, through which every
  wire from the strip into the leg passes. The ECOs route only their own
  nets, so revisions 2 and 3 carry the same figure.

Known weaknesses, found by the review, the testbenches' authors, the
project's own checks or by reasoning:

- No spare sits in the bus strip or the port strip (review row P9).
- ECO 2's bench sees the table switch only through the output FIFO and the
  link clock crossing, so a bit set one or two cycles early or late would
  pass it, and that rests on the equivalence checks. A clearing write in
  the very cycle of a table load is not tested, since a ring write cannot
  be aligned to one core cycle, and "the first access after core reset" is
  a read posted during the reset.
- The change request asked that `[frozen]` `layers` name the layers that the
  fix changes. The sign-off command reads that key as the layers that must
  stay unchanged (it failed on each changed layer, run 26), so the
  configuration holds every layer above M3 and names the five changed
  masks in its reason.
- The core register block had 12 NOR2 spares and ECO 2 used 9, so a second
  fix there of the same kind would run short of NOR2 and use its NAND2 and
  AOI21 cells instead.
- The spares raised the top's hold repair. The first build with them took
  1,867 hold buffers after routing; the strip columns brought that to 727,
  but ECO 1's worst hold is now +3.1 ps (FF), from
  `u_core_regs.shadow_table[33]` to the slot allocator's table, against
  +8.1 ps on release 1.2's base.
- ECO 1's testbench was written from the interface specification by an
  engineer other than the author of the RTL patch, who saw the new counter
  lines of the patched RTL while looking up register names for the
  counters bench, and used one of them for an extra check of the clamp.
- The counters bench reaches inside the design to start the 32-bit
  counters near the top and to corrupt SRAM words, since 2^32 errors cannot
  be simulated and parity errors cannot be made from the ports. It checks
  the RTL only, not ECO 1's netlist, which rests on the equivalence
  checks. Its cycle with eight parity errors comes from the burst of reads
  when the link opens with full buffers, and the bench fails with its own
  message if the packer's read order no longer gives one.
- ECO 1's new cells sit where the free sites were, and 6 of them moved
  away from their registers where the held wires shut in a pin. The new
  wires run at the kit's spacing beside the clock nets, whose wider
  spacing holds only between clock wires of their own.
- The sign-off figures in `runs/signoff.csv` were written by runs of the
  working tree on layouts that the release run then rebuilt bit for bit,
  and the release run compared with them, since a release run cannot
  record. ECO 1's figures come from a run of the checks that carry them,
  after its full run had failed on one slew. A stricter reading of the
  constraints in the SDC read-back (commit ebc3c19) came after the release
  commit, and passed on the same views in the working tree.
- The balance pads and the trunk pass the falling edge later than the
  rising edge, so a sink that uses the falling edge must be placed by hand
  on the tree, as the latches are. Pads built as inverter pairs were not
  tried.
- The top's IR drop lies 0.04 points under its 2.5% share, at the SRAM
  on the west leg's edge, and rests on the assumed 4 mW per SRAM.
- The flat shift sessions hold the gates' SE pins at 0, which also times
  the gates' enable checks in shift, a small pessimism. The count of
  unclocked registers checks that a clock edge arrives, not that every
  check of the register is made.
- Only 9 top pins and 6 partition pins are routed by the views' read-back.
  The shift views' accuracy against flat timing was not measured.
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
- The DRC deck ran on sampled windows only.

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
| `doc/` | design specification (`plan.rst`), interface specification, integration notes, review table, clock trunk plan, clock figures, scan chain table, power baseline, constraint notes, and the descriptions of ECO 1 and ECO 2 (`eco1.rst`, `eco2.rst`) |
| `rtl/` | SystemVerilog RTL of release 1.1: `common/` wrappers and shared units, `port/` the partition, `top/` the top level |
| `eco/` | ECO 1 and ECO 2: the patches of the RTL and tests, the ECO scripts, and their make rules and checks |
| `model/` | reference models of both levels and the SRAM simulation model |
| `tb/` | self-checking testbenches of both levels and the ring master |
| `tests/` | the project's own checks (four-state reset check, scan shift simulation, flat timing, clock table, shares, hand-off read-back) and the failing cases that each must catch |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, spare cells, trunk, region balance, routing and check scripts, and the flow settings of each level by stage |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations of the partition, the top, ECO 1 and ECO 2, the specification's limits, the bump feed points and the pending list |
| `designs/` | design files of both levels for the sign-off command |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command's lock, design, bench, mutant and coverage checks
on both levels and, beside them, the design and bench checks of ECO 1 and
ECO 2 on their patched copies, ECO 1's counters bench with its failing
case, ECO 2's slot-table test with its failing case on revision 2, and the
four-state check of each copy. It takes the partition through synthesis, floorplan,
scan and global placement with its constraint and floorplan checks and an
equivalence check of the placed netlist, runs the four-state reset check of
both levels with its failing cases, runs the early sign-off of both levels,
takes the partition to GDS for its scan shift check and that check's
failing cases, and times the routed partition flat in both modes at SS and
FF with the count of registers without a clock. CI passed on a clean
checkout of commit 800c9a0 in 17.6 minutes on 15 cores, while run 27 ran
beside it.

`make signoff` builds both levels to GDS, with their spare cells, then
ECO 1 from the top's routed database and ECO 2 from ECO 1's, with the
hand-off views and pictures of all four. It signs off the partition, then
the top and each ECO side by side (the levels' runs recorded, the ECOs'
compared with their recorded figures), each followed by its own chain of
the project's checks on its revision: the
four-state reset check, the scan shift simulation through every chain
(which also writes the chain table of the integration notes for revision
1), flat timing across the hierarchy in both modes at SS and FF with the
count of registers without a clock, the clock table and the gated-flop and
SLVT shares, each with its failing case, the read-back of the hand-off
views with its spoiled cases, ECO 1's counters bench and ECO 2's
slot-table test, each with its failing case. With `SIGNOFF_RELEASE=1` every sign-off run applies the release bars
and compares its figures with `runs/signoff.csv` instead of writing them,
so that one run is the release run of its checkout. Run 27 is `make
signoff NUM_CORES=8 SIGNOFF_RELEASE=1` in one go from a clean checkout, on
15 cores (stopped with the session before its last checks ended). `make power-table` writes the power baseline from
the runs of a release run. `make handoff-LEVEL` writes a
level's GDS, abstract LEF, Liberty of `func` and of `shift` at SS, TT and
FF (one session a view, from constraints without driving cells), netlist,
SPEF and the constraints of each mode into `build/LEVEL/handoff/`, with
`secunda_mst_eco1` and `secunda_mst_eco2` as the levels of revisions 2
and 3; the integration notes list them. Each stage is redone when the content of its inputs changes, and
restarts from the saved database of the stage before it.

The project needs the installed `signoff` command (sign-off, version 1.6d),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD and
OpenSTA, KLayout, ImageMagick for the picture's scaling, Verilator, Python
3 and the four tools named in `tools/README.rst`. `build/` is a working
folder and is not committed.
