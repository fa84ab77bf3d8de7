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

![Top level after global placement](doc/img/secunda_mst_place.png)

The design is **not signed off**. The flow reaches global placement at both
levels. Clock trees, routing, GDS and a whole sign-off run are not done yet.

## Targets against measured results

The targets of the specification and of this stage are listed below against
what has been measured. The layout figures come from run 07 (top, commit
0826a7d) and run 08 (partition, commit 83423ba) in `runs/`. Placed timing is at SS, 5% derates and the
specification's uncertainty, with ideal clocks. Figures without a run are
not measured yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition core_clk at placement | within 47 ps of the period | +344.2 ps slack | run 08 |
| Top core_clk at placement | within 47 ps of the period | +19.6 ps slack, every clock met | run 07 |
| Throughput, `bench_mtp_cycles` | at most 64 | 64 | `secunda_mst:test=workload` |
| Partition testbench | every run passes | 12 of 12 | CI, `hdmi_port` bench |
| Top testbench | every run passes | 9 of 9 | CI, `secunda_mst` bench |
| Partition mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | run 05 |
| Top mutants | 26 of 30, 14 of 20 in control | 26 of 30, 14 of 20 | run 09 |
| Partition cells | estimate 22,000, bar 44,000 | 16,559 placed at depth 24 (15,965 at synthesis) | runs 08 and 04 |
| Top cells | estimate 16,000, plan's bar 32,000 | **38,678 at synthesis** (over the plan's bar), 48,079 placed | run 07 |
| Partition equivalence, placed netlist | proved | proved | CI, flow |
| SLVT share | at most 32% of cells | 0.1% partition, 1.4% top (placement) | runs 08 and 07 |
| core_clk insertion and skew | 595 ps, 100 ps | not measured: no clock tree yet | |
| rx_clk and link_clk insertion and skew | 350 ps, 80 ps | not measured | |
| Regional gating share | at least 80% of core flops | not measured | |
| Static IR drop | 0.5% partition, 2.5% top | not measured | |
| Setup and hold at SS and FF, both modes | no negative slack | not measured: no routed layout | |

## What is closed and what is open

Closed at this stage:

- The design specification (`doc/plan.rst`), the interface specification
  (`doc/interface.rst`), the review table with both reviews
  (`doc/design_review.rst`), and the core clock trunk plan
  (`doc/clock_trunk.rst`).
- The full RTL of both levels at full size, with eight SRAM rate buffers, 13
  regional gates behind their wrappers, and `CDC_FIFO_DEPTH` = 24.
- Reference models and self-checking testbenches of both levels, written from
  the interface specification; every run passes and the mutation bars are met
  at both levels.
- Constraints by mode for both levels, and both levels through global
  placement on designed floorplans with core_clk met at SS (ideal clocks): the partition on its derived outline, the
  top on its L-shaped outline with the partitions, SRAM rows, bus strip and
  band, notch pins and the 13 gates at their taps.
- The partition's placed netlist is proved equal to its RTL, the floorplan
  and scan targets are checked on both levels, and early sign-off passes on
  both.
- A four-state reset check of both levels, with its failing case.

Open, each with its row in `signoff/pending`:

- The top has 38,678 cells at synthesis, above the plan's bar of 32,000
  (the sign-off size check allows 48,000). The packer region alone takes
  about 19,000, against a top estimate of 16,000.
- No clock tree, routing, GDS, hand-off views or whole sign-off run yet, so
  insertion, skew, enable slack, gating share, IR drop, DRC, LVS and slack at
  both corners are not measured.
- The project's own scan shift simulation, gated-flop count and flat timing
  are not written yet, and coverage is not measured yet.

Known weaknesses, found by the testbenches' authors or by reasoning:

- The 4K60 frame run uses a 3-line vertical blank instead of 90 to keep the
  testbench within its time budget; a 25-line blank on a second port checks
  that the rate is held.
- The HDMI reference model does not start a frame from VSYNC that is already
  high at lock, which the specification now defines; the testbenches keep
  clear of that case.
- A link reset while the underflow toggle is 1 adds one to `UNDERFLOWS`, as
  the specification states.
- Parity errors cannot be injected from the ports, so `PARITY_ERRORS` is only
  checked at 0. `scan_out` is not checked until the chains are stitched in
  the final netlist.
- Three partition mutants survive with no check that the specification
  supports (a deskew reset value, an equivalent lock counter bit and a
  heartbeat counter reset value); see `runs/05_partition_mutants.rst`.
- Ten top mutants survive (`runs/09_top_mutants.rst`). Six change nothing
  that the ports show as far as the testbench's authors could find (the
  four-cycle gate sequencing, a pipeline count that only slows the packer,
  the underflow toggle's reset value, the link reset in test mode). Four in
  the payload calculator's window length and MTP count survive because the
  rate check allows two MTPs of error, and still need a sharper test.
- The top's placed timing moved by up to 200 ps between runs while its RTL
  changed, because its worst paths are mostly wire, and its last margin is
  small (+19.6 ps); the clock tree and its latency still come on top.

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | design specification (`plan.rst`), interface specification, review table, clock trunk plan, constraint notes |
| `rtl/` | SystemVerilog RTL: `common/` wrappers and shared units, `port/` the partition, `top/` the top level |
| `model/` | reference models of both levels and the SRAM simulation model |
| `tb/` | self-checking testbenches of both levels and the ring master |
| `tests/` | the four-state reset check, and failing cases that the project's own checks must catch |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, trunk and check scripts, and the flow settings of each level |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design files of both levels for the sign-off command |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command on the sources and testbenches of both levels, takes
the partition through synthesis, floorplan, scan and global placement with
its constraint and floorplan checks and an equivalence check of the placed
netlist, runs the four-state reset check of both levels with its failing
case, and runs the early sign-off of both levels. On a clean checkout of
commit 1815d09 it passed in 11.4 minutes on 15 cores. `make place-secunda_mst`
places the top. The tools each step uses are listed in `tools/README.rst`.

The project needs the installed `signoff` command (sign-off, version 1.6d),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Verilator, Python 3 and the four tools named in `tools/README.rst`. `build/`
is a working folder and is not committed.
