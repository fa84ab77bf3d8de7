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
clock gates. Both levels carry spare cells for fixes in metal alone. The top
is revision 3 (ID 0x5EC00003): error counters that hold at all ones and an
interrupt when a new slot table takes effect, once made in metal by ECO 1
and ECO 2 and now part of its RTL.

![Routed top level, release 1.5](doc/img/secunda_mst_final.png)

The picture is the routed top of release 1.5, drawn by `make
picture-secunda_mst` in run 28 and scaled to 900 pixels with ImageMagick.

## Releases

Each release is rebuilt by `make signoff` from a clean checkout of its
commit. The releases are listed below.

| Release | Commit | Content | Run |
|---|---|---|---|
| 1.1 | f9c7667 | both levels, revision 1 of the top | run 22 |
| 1.2 | 49010b2 | release 1.1 and ECO 1 (revision 2) | run 24 |
| 1.3 | b09609e | spare cells in both levels, views of both modes read back, ECO 1 replayed on the new base | run 25 |
| 1.4 | 800c9a0 | release 1.3 and ECO 2 (revision 3), in metal on revision 2 | run 27, whose last checks did not end |
| 1.5 | 7d366cb | both levels laid out anew from revision 3's RTL with four mends | run 28 |

Release 1.5 mends four defects of release 1.4, two in the partition and
two in the top's packer, and lays both levels out again from the RTL. It
is **signed off**: one `make signoff NUM_CORES=8
SIGNOFF_RELEASE=1` from a clean checkout of commit 7d366cb (run 28) built
both levels, whose routed DEFs equal those of the working tree bit for bit,
and gave SIGNOFF PASS with the release bars at the partition and the top,
in both modes at SS and FF:

    SIGNOFF PASS hdmi_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS secunda_mst: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check then passed in the same run, which ended without
error after 77 minutes: the four-state checks, the benches and mends'
tests with their failing cases, the throughput check, the scan shift
through every chain, flat timing in both modes at SS and FF, the clock
table, the shares, and the hand-off read-back of both levels (35 of 35
checks each, 19 spoiled cases caught). The block meets every target of its plan but one,
the top's global overflow.

## Release 1.5: four mends in one layout

The defects and their mends are listed below. Each has a test in the
project's testbench that fails on release 1.4's RTL and passes on the
mended RTL, except the torn FIFO entry, which simulation cannot show: there
the sign-off command's crossings check stands in for the test.

| Defect | Mend | Test |
|---|---|---|
| A port with no rx_clk reported a lock after resets, from the lock flop's old or power-up value | the port node masks the lock and heartbeat with the rx reset, taken into ring_clk, so a port in rx reset never reads as locked (interface specification, section 9.3) | `reset_stopped_clock` (partition) |
| A port region closing during a read let the last data slot carry symbols of the word sent four words before | the queue write, count, claim and pointers all follow the registered clear, and no slot is claimed while it is high (section 8) | `close_during_read` (top) |
| The last one to three symbols of a frame, its closing BS and VB-ID among them, waited in the packer through vertical blanking | symbols that end a line are sent padded with SF, and the next word starts on lane 0 (section 6.3) | `frame_end_delay` (top) |
| An rx reset asserted in the setup window could tear the crossing FIFO's last entry and step its pointer ahead of the flag | no synchronized reset enters a write or read enable of storage that it does not clear: the crossing FIFOs of both levels, the link side's pop and the register bridges (section 2.2) | crossings check with the rx reset's waiver narrowed: 1,347 unlisted paths on release 1.4's partition, none on release 1.5's |

`make bench-mends` runs the three tests, and `make test-mends` puts each
defect back into a copy of the RTL and sees its test fail there, with one
more copy that pads with SF in the middle of a line. The top's two tests
also run at the end of the sign-off runs `port_restart` and `leftover`.
The partition's waiver for the rx reset's assertion now lists only the 93
registers that the reset clears, and the synchronizer that takes the rx
reset into ring_clk has its own reset entry.

The mended partition's synthesis folds `rx_rst_n` into the test-mode reset
mux of a complex gate, and the flow's port buffering leaves reset ports
out, so the sign-off's port-buffer check failed on it. The partition's
step after global placement now buffers each input port that meets logic
other than registers, buffers and inverters, and holds the port net and
buffer against later repairs (`flow/port_buffers.tcl`). It buffers
`rx_rst_n` and `test_mode`.

The first top layout of release 1.5 signed off, but flat timing of the
block then failed hold at FF by 4.5 ps from `scan_in[37]` to the ring
node's first chain flop, where the sign-off run read +16.9 ps. Flat timing
takes ring_clk's mean arrival, from which the port budgets count, over the
partitions' ring registers as well, about 50 ps ahead of the top's own. The
top's routed repair now works on its ring_clk paths with 30 ps more hold
uncertainty, which took 350 more hold buffers and left setup at +30.0 ps.

The ID stays 0x5EC00003, since the mends add no register, so software
cannot tell release 1.5's revision 3 from release 1.4's by the ID.

## Revisions of the top

Release 1.4 made revisions 2 and 3 from release 1.3's routed top by ECO 1
and ECO 2 (*ECO 1: error counters that hold at all ones*, `doc/eco1.rst`,
and *ECO 2: an interrupt when a new slot table takes effect*,
`doc/eco2.rst`). From release 1.5 on, revision 3 is made from its RTL by
the whole flow. The patches and scripts of both ECOs stay in `eco/`, with
their make rules and checks, but are no longer built; they run at commit
94661c7. The revisions are compared below. The figures of revisions 1 to 3
of release 1.4 come from runs 25 to 27, and those of release 1.5 from run
28.

| | Revision 1 | Revision 2 | Revision 3, release 1.4 | Revision 3, release 1.5 |
|---|---|---|---|---|
| Made by | the base flow, release 1.3 | ECO 1 on revision 1 | ECO 2 on revision 2 | the whole flow from RTL |
| ID | 0x5EC00001 | 0x5EC00002 | 0x5EC00003 | 0x5EC00003 |
| Change | | error counters hold at all ones | `IRQ_STATUS[11]` and `IRQ_ENABLE[11]`, new slot table in effect | revision 3 with four mends |
| Cells added by the ECO | | 308 | 0, from 20 spares | |
| Placed cells | 48,087 | 48,395 | 48,395 | 48,821 |
| Setup, hold | +47.7 ps, +6.7 ps | +47.6 ps, +3.1 ps | +47.6 ps, +3.1 ps | +30.0 ps, +7.4 ps |
| Scan | 38 chains, 40,249 flops | the same | the same | 38 chains, 40,272 flops |

## Targets against measured results

The targets of the specification are listed below against what was
measured on releases 1.4 and 1.5. The figures of release 1.4 are those of
release 1.3's layouts (run 25), which run 27 rebuilt bit for bit, with
revision 3's figure in brackets where it differs from revision 1's. The
figures of release 1.5 come from run 28: the sign-off runs of both levels,
the flat runs named in its record, and the project's checks. Timing is
with extracted parasitics, 5% derates and the specification's uncertainty.

| Target | Limit | Release 1.4 | Release 1.5 |
|---|---|---|---|
| Sign-off, partition and top | SIGNOFF PASS | **SIGNOFF PASS**, with the release bars | **SIGNOFF PASS**, with the release bars |
| Spare cells, partition and top | about 1 to 2% of placed cells | 196 (1.04%) and 504 (1.05%) | 196 (1.04%) and 504 (1.03%) |
| Setup at SS, both modes | no negative slack | +297.0 ps partition, +47.7 ps top (+47.6 ps) | +291.4 ps partition, +30.0 ps top |
| Hold at SS and FF, both modes | no negative slack | +13.5 ps partition, +6.7 ps top (+3.1 ps) | +12.3 ps partition, +7.4 ps top |
| Flat timing across the hierarchy, both modes, SS and FF | no negative slack, every register timed | setup +47.7 ps (+47.6), hold +5.9 ps (+3.1) in func; shift +790.9 ps and +5.9 ps; 0 registers without a clock | setup +30.0 ps, hold +7.4 ps in func; shift +696.5 ps and +7.4 ps; 0 registers without a clock |
| core_clk insertion, every sink with partition leaves | at most 595 ps | 537.1 ps (537.1 ps) | 531.8 ps |
| core_clk skew across the domain | at most 100 ps | 79.9 ps (80.1 ps), FF | 80.6 ps, FF |
| rx_clk0..7 and link_clk insertion and skew | 350 ps, 80 ps | 185.4 and 8.6 ps, 60.8 and 1.8 ps | 191.7 and 5.9 ps, 61.2 and 2.1 ps |
| Enable setup slack at the 13 gates | no negative slack | 461.6 ps (packer) to 640.8 ps | 426.4 ps (packer) to 665.0 ps |
| core_clk flops behind a regional gate | at least 80% | 93.00% of 13,272 | 92.99% of 13,287 |
| SLVT share of cells | at most 32% | 1.17% of 198,743 (1.16% of 199,051) | 1.09% of 199,101 |
| Static IR drop | 0.5% partition, 2.5% top | 0.22% partition, 2.46% top (2.46%) | 0.19% partition, 2.45% top |
| DRC and LVS | clean | 0 judged markers, LVS clean | 0 judged markers, LVS clean |
| Throughput, `bench_mtp_cycles` | at most 64 | 64, counted as advance cycles per MTP, which cannot exceed 64 | 64, core cycles per MTP at `dp_data` (128 on the slowed packer) |
| Coverage of lines and branches | at least 90% | 100% and 100% partition, 94.3% and 93.0% top (94.3%, 92.9%) | 100% and 100% partition, 94.5% and 93.2% top |
| Mutants killed, all and control | sign-off's bars | 96.7% and 90.0% partition, 90.0% and 90.0% top | 96.7% and 90.0% partition, 86.7% and 85.0% top |
| Scan shift through every chain | every chain passes | 4 chains (3,733 flops), 38 chains (40,249 flops) | 4 chains (3,734 flops), 38 chains (40,272 flops) |
| Hand-off views read back | every check | 35 of 35 checks at each level, 19 spoiled cases caught | 35 of 35 checks at each level, 19 spoiled cases caught |
| Partition cells | about 16,000 at depth 24 | 15,999 at synthesis, 18,831 placed | 16,124 at synthesis, 18,784 placed |
| Top cells | about 39,000; ceiling 32,000, sign-off's bar 1.5 times that | 38,674 at synthesis, 48,087 placed (38,827, 48,395) | 39,003 at synthesis, 48,821 placed |
| Whole block, placed | about 192,000 | 198,743 cells, flat (199,051) | 199,101 cells, flat |

The throughput figure is the number of core cycles between the third and
the nineteenth MTP header taken at `dp_data`, over 16 and rounded up, in a
window at the start of the workload run in which the testbench runs
link_clk at twice its rate, so that the output FIFO has room throughout
(design specification, section 4.4). `make test-throughput` sees it reach
128 on a copy of the packer that rests in every other cycle. Release 1.4's
figure counted cycles in which the slot counter advanced and met the goal
by construction.

## What is closed and what is open

Closed:

- The four mends of release 1.5, with their tests, failing cases and the
  narrowed crossing waiver (section above and run 28).
- The throughput figure is measured at the ports, against core cycles that
  the testbench counts, and fails on a slowed packer (design
  specification, section 4.4).
- The interface specification gives BCH's behaviour for three or more
  errors and the partition's default FIFO depth of 24 (sections 4.7 and
  5.5), and closes nine gaps: the overflow count and a lost frame start
  (5.5), a link disable during the ACT sequence (6.5), what of a stream is
  sent when its region stops (8), unlisted register bits (9), and the
  counting point of `MTP_COUNT`, the level of `RB_STATUS`, `RATE` while
  invalid and the first frame after lock or rx reset (9.2 and 9.4).
- Ports that the flow's port buffering leaves out are buffered at the
  partition (`flow/port_buffers.tcl`).
- The top's ring_clk paths are repaired after routing with 30 ps more
  hold, because the block's flat timing counts ring_clk's port budgets from
  a mean arrival that the partitions' ring registers pull about 50 ps
  ahead of the top's own (`flow/secunda_mst/route_repair.tcl`, run 28).
- ECO 1 and ECO 2 (releases 1.2 to 1.4). Revisions 2 and 3 were made in
  metal from the routed top, ECO 2 from spare cells alone with five masks
  changed (runs 23 to 27). Their changes are now part of the RTL, and the
  counters bench (`make bench-counters`) and the table-interrupt test
  (`make bench-table-irq`, and at the end of `config_closed`) run on it.
  The spare review's rows P1 to P4, P7 and P8 are closed.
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
  `tools/layout_commands.tcl` and, for the ECO scripts, `tools/eco_commands.tcl`.
- CI passed on a clean checkout of commit 7d366cb in 8.3 minutes, while
  run 28's release run ran beside it, on commit c0791e2, which adds only
  the record of run 28, in 9.1 minutes, and on commit 21d85bd, which
  changes only the interface specification and integration notes, in 8.8
  minutes.

Open, with its row in `signoff/pending`:

- **Global overflow of the top** (`top_global_overflow`): 7 tracks over
  the adjusted capacity at the top's only global route, one on each of
  seven edges: three at x 99.2 to 99.8 um, where the bus strip meets the
  west leg, and four in the strip at x 146.5 to 169.9 um, each with free
  tracks beside it; detailed routing leaves no marker. It was 2 in release
  1.0, 7 in releases 1.1 and 1.2, and 5 in releases 1.3 and 1.4. The tenth
  attempt, the strip columns above, had moved it to the corner; the new
  netlist puts four edges back into the strip. A first layout of release
  1.5, before the partition's port buffers, left 2 tracks at the corner
  alone, so the figure moves by a few tracks with small changes of the
  netlist.

Known weaknesses, found by the review, the testbenches' authors, the
project's own checks or by reasoning:

- The ID does not tell release 1.5's revision 3 from release 1.4's, whose
  port can report a stale lock, repeat symbols at a region close, hold a
  frame's last symbols through blanking and tear a FIFO entry at an rx
  reset.
- The torn FIFO entry rests on the sign-off crossings check, which judges
  structure only, and on reading the RTL. The waiver for the rx reset's
  assertion into the 93 registers that it clears is taken on its reason
  and printed as not verified. The crossings check does not search
  `shift`.
- With rx_clk stopped, an rx reset does not clear the rate report
  (`rate_mark`, `rate_first`, `rate_symbols`) until the clock returns, so
  section 5.6's reset values hold from the first edge. The top reads them
  only behind the toggle. An rx reset held for 256 ring_clk cycles or more
  reports rx_clk as stopped while it runs, because heartbeat edges are not
  counted in rx reset (interface specification, section 9.3).
- One top mutant in the new packer logic survives: claims in the cycle of
  a registered clear. Its only effect seen was one more data slot at a
  port close, with the right next symbols in order, which the bench cannot
  tell from a slot claimed a cycle earlier, since it sees slots only after
  the output FIFO. The other six top survivors
  of run 28's draw and the three of the partition's are of kinds met
  before (run 21): the underflow toggle's reset value and the lock hit
  counter's code, argued equivalent; two in the payload calculator's MTP
  count that change only the saturation flag, which needs a window of
  about 83 ms; the packer's count of slot pairs in flight, which delays a
  pair by a cycle with no effect at the ports; the state of rate-buffer
  region 10, which then runs four cycles early; the deskew delay's reset
  value and the heartbeat counter's, which a finer heartbeat check would
  need. One is new in this draw: the core bridge's read strobe held on
  writes too, which loads the answer's data and error on a write. By
  reasoning, not by a run, the bench makes no write whose answer would
  then differ, such as a write to a register of a closed region. The top's
  bench holds twelve runs, the most that the sign-off command takes.
- The `leftover` part of the end-of-line test passes without the SF
  padding, since its last slot carries only SF; `frame_end_delay` and the
  drain check of `workload` catch that case. The zero-unsent check at the
  end of `close_during_read` was seen to fail only on a testbench copy that
  waited too short a time, not on an RTL defect. The link model lets one
  all-SF slot cover both a full SF chunk and a short SF tail, and the
  stream watch of the two new top tests stops feeding the bench's link
  model after power-up and follows the ACT sequence itself.
- The throughput window runs link_clk at twice the specified rate, with no
  port enabled and an empty table, so a slowdown that shows only with
  stream data would not raise the figure. A room decision that stays low a
  cycle too long is not seen at all, because room never falls in the
  window.
- After a flush of a line's last symbols, the high-water count still takes
  four symbols for the claim. A flush happens only far below the 128-symbol
  mark.
- A stage is redone when the content of its inputs' DEF and files changes.
  A change that only sets an attribute in the database, such as a hold on a
  net, leaves the DEF as it was, so the next stage is not redone in an
  existing build folder; a clean build is right.
- No spare sits in the bus strip or the port strip (review row P9).
- The table-interrupt test sees the table switch only through the output
  FIFO and the link clock crossing, so a bit set one or two cycles early or
  late would pass it, and that rests on the equivalence checks. A clearing
  write in the very cycle of a table load is not tested, since a ring write
  cannot be aligned to one core cycle, and "the first access after core
  reset" is a read posted during the reset.
- ECO 1's testbench was written from the interface specification by an
  engineer other than the author of the RTL patch, who saw the new counter
  lines of the patched RTL while looking up register names for the
  counters bench, and used one of them for an extra check of the clamp.
- The counters bench reaches inside the design to start the 32-bit
  counters near the top and to corrupt SRAM words, since 2^32 errors cannot
  be simulated and parity errors cannot be made from the ports. Its cycle
  with eight parity errors comes from the burst of reads when the link
  opens with full buffers, and the bench fails with its own message if the
  packer's read order no longer gives one.
- The sign-off figures in `runs/signoff.csv` were written by the sign-off
  runs of run 28 in the working tree, on layouts that the release run then rebuilt bit for bit, and the
  release run compared with them, since a release run cannot record.
- The balance pads and the trunk pass the falling edge later than the
  rising edge, so a sink that uses the falling edge must be placed by hand
  on the tree, as the latches are. Pads built as inverter pairs were not
  tried.
- The top's IR drop lies 0.05 points under its 2.5% share, at the SRAM on the west leg's edge, and rests on the assumed 4 mW per SRAM.
- The flat shift sessions hold the gates' SE pins at 0, which also times
  the gates' enable checks in shift, a small pessimism. The count of
  unclocked registers checks that a clock edge arrives, not that every
  check of the register is made.
- Only 9 top pins and 6 partition pins are routed by the views' read-back.
  The shift views' accuracy against flat timing was not measured.
- The 4K60 frame run uses a 3-line vertical blank instead of 90 to keep the
  testbench within its time budget; a 25-line blank on a second port checks
  that the rate is held.
- The DRC deck ran on sampled windows only.
## RTL freeze

The RTL was frozen at commit 8997a79. Since then it has changed for a
failing test: the partition's timing unit now counts VSYNC that is high when
characters become valid again as a frame start, as the interface
specification defines (commit 375cfd9), and each regional gate carries an
assertion outside synthesis. In release 1.5 the changes of ECO 1 and ECO 2
joined the top's RTL (commit 12e16dd), and four defects were mended
(commits f3c23f1 and 861e66e). The partition's outline (49.788 x 93.96 um,
4,678.1 um2) and the top's L (bounding box 484.542 x 281.610 um, die area
71,457.9 um2) stand as goals on `die_area_um2` in the specification's
limits.

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | design specification (`plan.rst`), interface specification, integration notes, review table, clock trunk plan, clock figures, scan chain table, power baseline, constraint notes, and the descriptions of ECO 1 and ECO 2 (`eco1.rst`, `eco2.rst`) |
| `rtl/` | SystemVerilog RTL of release 1.5, revision 3 of the top: `common/` wrappers and shared units, `port/` the partition, `top/` the top level |
| `eco/` | ECO 1 and ECO 2 of release 1.4: the patches of the RTL and tests, the ECO scripts, and their make rules and checks, which run at commit 94661c7 and are not built from later commits |
| `model/` | reference models of both levels and the SRAM simulation model |
| `tb/` | self-checking testbenches of both levels and the ring master |
| `tests/` | the project's own checks (four-state reset check, scan shift simulation, flat timing, clock table, shares, hand-off read-back), the make rules of the mends' tests and of the throughput check, and the failing cases that each must catch |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, spare cells, trunk, region balance, routing and check scripts, and the flow settings of each level by stage |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations of the partition and the top, and of ECO 1 and ECO 2 (release 1.4), the specification's limits, the bump feed points and the pending list |
| `designs/` | design files of both levels for the sign-off command |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command's lock, design, bench, mutant and coverage checks
on both levels, the counters bench, the table-interrupt test, the mends'
tests with their failing cases, and the throughput check on the slowed
packer. It takes the partition through synthesis, floorplan, scan and
global placement with its constraint and floorplan checks and an
equivalence check of the placed netlist, runs the four-state reset check of
both levels with its failing cases, runs the early sign-off of both levels,
takes the partition to GDS for its scan shift check and that check's
failing cases, and times the routed partition flat in both modes at SS and
FF with the count of registers without a clock. CI passed on a clean checkout of commit 21d85bd in 8.8 minutes on 15 cores.

`make signoff` builds both levels to GDS, with their spare cells, hand-off
views and pictures. It signs off the partition and then the top, and runs
the project's own checks: the four-state reset check, the counters bench,
the table-interrupt test, the mends' tests and the throughput check with
their failing cases, the scan shift simulation through every chain (which
also writes the chain table of the integration notes), flat timing across
the hierarchy in both modes at SS and FF with the count of registers
without a clock, the clock table and the gated-flop and SLVT shares, each
with its failing case, and the read-back of the hand-off views with its
spoiled cases. The sign-off runs record their figures in
`runs/signoff.csv`. With `SIGNOFF_RELEASE=1` they apply the release bars
and compare their figures with that record instead, so that one run is the
release run of its checkout. `make power-table` writes the power baseline
from the runs of a release run. `make handoff-LEVEL` writes a level's GDS,
abstract LEF, Liberty of `func` and of `shift` at SS, TT and FF (one session
a view, from constraints without driving cells), netlist, SPEF and the
constraints of each mode into `build/LEVEL/handoff/`; the integration notes
list them. Each stage is redone when the content of its inputs changes, and
restarts from the saved database of the stage before it.

The project needs the installed `signoff` command (sign-off, version 1.6d),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD and
OpenSTA, KLayout, ImageMagick for the picture's scaling, Verilator, Python
3 and the four tools named in `tools/README.rst`. `build/` is a working
folder and is not committed.
