# Hessonite-SRE

Hessonite-SRE is the stream reassembly engine of a four-port GigE Vision
frame grabber. It takes GVSP packets from four 1000BASE-T MACs, writes each
packet's payload into host memory at the place that its block and packet ID
give, asks the camera to resend what was lost, and releases every block to
the host in order. It is built for IHP SG13G2 at 103 MHz as four hardened
port partitions (`sre_port`) and a top level (`sre_top`), with 18 SRAMs. Each
port's payload buffer is made of four 512x64 SRAMs, because the kit's release
withdrew the 1024x64 macro.

![Top level after routing](runs/pictures/routing_6_sre_top.png)

The routed top level of run routing_6: the partitions `u_port0` and
`u_port1` (named `g_port[0].u_port` and `g_port[1].u_port` in the netlist),
the top region with its page table and bitmap, then `u_port2` and `u_port3`
mirrored, under the north corridor.

**Status: not signed off.** Eight defects at the top's ports were mended
after the last layout (runs/repair_1.rst), each with a test that failed on
the earlier RTL, and both levels were laid out again from synthesis in the
frozen outline (routing_6). The partition `sre_port` has a SIGNOFF PASS on
that layout (signoff_port_10 and 11, and signoff_port_12 on the final
bench). At the top `sre_top`, every check of sign-off passes on that
layout, in three runs: 29 checks with the gate simulation, levels and
record among them, with nothing open (top_groups8), LVS alone (top_lvs6)
and DRC alone (top_drc3), all in runs/signoff_top_8.rst. The pending list
is empty. The top is not signed off because no whole run of it has ended:
its DRC and LVS each take three to four and a half hours in the command's
own reading of the layout, and DRC needed more than the machine's 47 GB
of memory (a swap file was added for top_drc3). What is open is listed in
runs/runs.rst and below.

## RTL freeze

The RTL was frozen at commit 5f866a5. Each later change to `rtl/` needs a
reason from a sign-off report, a review finding or a failing test, named in
its commit. The last such change is the repair of eight defects
(runs/repair_1.rst), which kept the outline frozen at the RTL freeze.
runs/rtl_freeze.rst gives the counts and the outline at the freeze.

| Level | Synthesized cells | Placed cells | SRAMs |
|---|---|---|---|
| `sre_port` | 18,960 | 24,899 | 4 |
| `sre_top` | 41,647 | 59,045 | 2 |
| Whole block | 117,487 | 158,641 | 18 |

The counts are those of routing_6 (synthesis log and layout).

| Outline | Width x height (um) | Area (um2) |
|---|---|---|
| Partition die (52% target, 51.41% routed) | 1,323.84 x 1,757.70 | 2,326,914 |
| Top region, under the corridor | 1,767.36 x 1,787.94 | 3,159,970 |
| North corridor | 7,103.04 x 102.06 | 724,936 |
| Top die | 7,103.04 x 1,890.00 | 13,424,746 |

The channels are 20.16 um within each pair of partitions and 10.08 um
between a pair and the top region's rows.

## Open

- No whole sign-off run of the top has ended, so the top has no SIGNOFF
  PASS: its checks passed in three runs on routing_6 (top_groups8,
  top_lvs6, top_drc3). DRC alone took 4 h 20 min, its own process reaching
  47.5 GB with 10 GB more in a swap file added for that run; without swap
  the kernel ended it at 48.9 GB (top_drc2). LVS alone took 2 h 50 min.
- At power-up the top's AXI4 and resend sequencers start in an unknown
  state and are reset by their drain bound, because both resets low
  together can no longer reset them without cutting a burst. The power-up
  core reset must therefore last at least 1,100 cycles, and until then the
  AXI4 write channels and the resend stream may offer transfers
  (Integration notes, section Clocks and resets). In four-state simulation
  the drain bound's counter becomes known only once `core_rst_n` falls with
  the clock running, so the testbench and the reset check start with
  `core_rst_n` high for a few cycles.
- While a resend frame waits for `resend_tready`, releases go on, but no
  other stream starts a round; the walk goes back to the first stream it
  passed over once the frame has gone.
- The kit's DRC runner, which we keep beside sign-off's DRC, finds no
  marker of the design in 34 of its 37 tables on the top. All its 53,760
  markers are Metal1 pin off-grid markers inside the kit's SRAMs, which the
  kit's SRAM layouts give alone too. Its three filler tables have not ended
  on the top, so it fails (signoff_top_3 to signoff_top_5, on routing_5).
- Because of these run times, `make signoff` from a clean checkout has not
  been run end to end in one sitting. Its steps were run one by one on the same
  layout.
- One of the top's mutants survives (top_groups6): mutant 100, bit 24 of a
  ring-node counter, which needs 2^24 events. Our own bench
  `make counter-carry` catches it, but sign-off does not run that bench.
- Four of the partition's 30 mutants survive, and one of its 20 in control
  logic (86.7% and 95% against bars of 85% and 70%, signoff_port_11).
  Mutants 2, 14, 22 and 95 are in the payload buffer's write entries, and
  runs/mutants_1.rst argues that they change nothing where the partition
  stands. Mutant 32 changes only the value that `udp_length_ok` holds
  after its load, which the verdict never reads, since it reads that
  register in the cycle after the load. Mutant 99 takes the reset off the
  descriptor builder's `active` flag. The core_reset run now ends with short
  core resets that land while a partition sends a leader's descriptor, and
  fails on a copy of the RTL with that mutant, and sign-off's draw then
  catches it (signoff_port_11, 19 of 20 in control logic).
- Static IR drop is read with ideal supplies on every TopMetal1 pin. The
  chip's TopMetal2 grid and its feed points are not modelled (Integration
  notes, section Supply).
- The top's DRC leaves out the kit's extra rules, which take over an hour
  on a die of 13 mm2, and sign-off's DRC reports that density was not
  checked at either level. The block carries no fill. The kit's density
  rules find the partition below every minimum but GatPoly (Activ 32.6%
  against 35%, Metal1 25.5% against 35%, `make density-port`, density_1 on
  routing_5 and density_3 on routing_6), so the chip's fill must reach inside the block or the block
  must carry its own (Integration notes, section Fill and density). The
  same rules on the top (`make density-top`) were stopped after 3 h 16 min
  in Metal5, at 30 GB, with no figure.
- Skew at the port registers is judged by sign-off's clocks check. The
  clock report of our own gives insertion delay and skew per clock and
  level without a bar.
- The cell count is twice the estimate (158,641 placed against about
  79,000), and the outline is 3.76:1 against about 4:1, because the
  partitions grew taller with their cells.
- The partitions are instantiated as `g_port[k].u_port` rather than
  `u_port0` to `u_port3`.
- The repair was laid out as a new run, not as an ECO. The timing ECO on a
  finished layout (`flow/eco.tcl`, `make port-eco` and `make top-eco`)
  stays in the tree, outside the build and CI; no layout since routing_3
  needed it, and it last ran there, at commit a1c32dd
  (runs/routing_3.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 9.708 ns (103 MHz) | partition +1.687 ns setup by sign-off; top +0.615 ns by sign-off; flat +0.535 ns | signoff_port_10, top_groups6, routing_6 |
| Hold, fast corner | 50 ps uncertainty | partition +0.071 ns by sign-off; top +0.051 ns by sign-off; flat +0.071 ns in `func`, +0.050 ns in `shift` | signoff_port_10, top_groups6, routing_6 |
| Ring clock | 40 ns, asynchronous | crossings in both levels by their listed schemes; ring hop flat +18.63 ns setup, +0.405 ns hold | signoff_port_10, top_groups6, routing_6 |
| Port budgets | MAC 3.9, AXI4 4.9, resend 4.4, ring 18 ns | partition and top timed against them by sign-off | signoff_port_10, top_groups6 |
| Clock trees | balanced to the partitions' views | `core_clk` at slow: partition registers 1.366 to 1.604 ns; top registers 2.422 to 2.680 ns, partition pins 0.980 to 1.137 ns | `make clock-report` on routing_6 |
| Line rate | 100% on all four ports | 100.00% | bench `+test=workload`, signoff_port_10 |
| Read latency | at most 7 cycles | 6 cycles | bench `+test=workload`, signoff_port_10 |
| Coverage | 90% of lines and branches | partition 97.9% of lines and 96.9% of branches; top 98.7% and 97.6% | signoff_port_11 and 12, top_groups7 and 8 |
| Mutants | sign-off's bars | partition 26 of 30 and 19 of 20 in control logic; top 30 of 30 and 19 of 20 | signoff_port_11 and 12, top_groups7 and 8 |
| Utilization | 52% in each partition | 51.41% routed | `make layout-area` on routing_6 |
| Channels | at most 30 um | 20.16 and 10.08 um | `make layout-area` on routing_6 |
| Outline | about 4:1 | 3.76:1, frozen at the RTL freeze | routing_6 |
| Scan | 16 balanced chains per level | 16 chains of 343 or 344 (partition) and 830 or 831 (top), 80 chains at the top's ports; every chain shifts | `make scan-shift` on routing_6 |
| Reset | no control output unknown after reset | 5 partition and 16 top outputs known, RTL and routed netlists | `make xprop` on routing_6 |
| Corridor | no overflow at its ends | 44% of the tracks at the east cut, 42% at the west, 102.06 um high | `make corridor-usage` on routing_6 |
| Layers | Metal1 to TopMetal1 | floorplan check of both routed levels passes | `make layout-floorplan` on routing_6 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.033%, fed over its TopMetal1 pins; top 0.050% (0.598 mV), fed the same way | signoff_port_10, top_groups6 |
| Antennas | the kit's limits | no marker in either level's GDS with the kit's antenna deck made stricter where a driver joins a net only on a higher metal | `make antenna-strict` on routing_6 |
| Current density | the technology LEF's limits | worst 18.2% of the limit in the partition and at the top, both on Metal1 | `make layout-current` on signoff_port_10 and top_groups6 |
| DRC and LVS | kit decks, no waiver | partition clean with the main and extra rules and LVS clean by sign-off; top DRC clean with the main rules on routing_5 (top_drc) and on routing_6 (top_drc3); top LVS clean by sign-off on routing_6 with the partition and the kit SRAMs as black boxes (top_lvs6), and the kit's LVS runner matches the partition, and the top with the partition as a black box; the kit's density rules fail on the partition, which has no fill | signoff_port_10, top_drc, top_drc3, top_lvs6, kit_lvs_1, kit_lvs_2, density_1 |
| Cells | about 79,000 placed, 18 SRAMs | 4 x 24,899 + 59,045 = 158,641 placed, 18 SRAMs | `make layout-area` on routing_6 |

The cell count is twice the estimate, mostly from the top's per-stream
registers and the partition's leader queues; runs/stream_count.rst gives the
counts at each stream count tried and why four streams per port was chosen.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI steps: lock, bench, coverage and mutants, elaboration at 4, 8, 9 and 12 streams per port, the partition through global placement, its equivalence check, early sign-off of both levels, the floorplan checks, the bench run `timeouts`, the ring stop's own bench, the mutant 93 proof and the refusals of the own checks |
| `make signoff` | both levels from a clean checkout to GDS and the hand-off folder, the sign-off command on each, then every own check below and their refusals |
| `make port-final port-views top-final` | the partition to GDS, its abstract and per-corner timing views, then the top to GDS |
| `make handoff` | both levels to GDS with their views, gathered in `build/handoff/` (Integration notes, section Views) |
| `make scan-shift xprop` | scan shift through every chain, and the four-state reset simulation, on the routed netlists of both levels |
| `make flat-timing` | the top timed flat with the partition's netlist and parasitics in each copy, in both modes at slow and fast |
| `make kit-drc-top` | the kit's own DRC runner on the top's GDS, main rules, with the kit SRAMs' own markers set apart |
| `make kit-lvs-top` | the kit's own LVS runner on the partition, then on the top with the partition as a black box, beside sign-off's LVS |
| `make antenna-strict` | the kit's antenna deck, made stricter for gates that a partition drives, on both levels' GDS |
| `make gate-bench` | the bench run `test_mode` in the simulator on the top's synthesized and routed netlists, four-state from X with the kit's cell models |
| `make density-port` | the kit's density rules on the partition's GDS, which fail while the block has no fill |
| `make view-corners` | whether each level's slow, typical and fast timing views carry their own corner's clock-to-output and clock tree delays, fast below typical below slow |
| `make partition-levels` | whether the partition's whole sign-off run passed on the GDS that the top merges and on this RTL |
| `make layout-checks` | utilization, channels, cell and SRAM counts, current density, the floorplan check of the routed layouts, the corridor's global-route demand and the clock report |
| `make bench` | the twelve bench runs in Verilator, `make bench-simulator` in the simulator |
| `make bench-extra` | the bench run `timeouts`, which needs more than 65,536 ticks and so stays out of the twelve that sign-off repeats |
| `make ring-stop` | the ring stop alone under every kind of reset at every point of an access |
| `make counter-carry` | the ring node's event counters carried past bit 23, which the bench cannot reach |
| `make mutant-93-proof` | the parser proved equal, at its outputs as the port reads them, to mutant 93 of the top's draw on the RTL before the repair, with its length checks moved to the last stage as they now stand |
| `make model` | the two Murphi models of the window, resend and release rules (installs rumur; not in CI) |
| `make elaborate` | elaboration at several values of `STREAMS_PER_PORT` |

The build writes to `build/`. Everything in it is made again from committed
files.

## What the project needs

- The `signoff` command of this machine. Only its SIGNOFF PASS counts as
  signed off. The configurations are `signoff/sre_port.toml` and
  `signoff/sre_top.toml`, which include the locked limits.
- The synthesis, layout, simulation and equivalence tools that `tools/`
  names, with their versions and the step each one runs in
  `tools/README.rst`.
- OpenROAD, Verilator, KLayout, SymbiYosys with Yices, and the IHP SG13G2
  kit in `$PDK_ROOT`.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification: units, clocks, resets, memories, read path, floorplan, power, sizes and margins |
| doc/interface.rst | ports, registers, frame, descriptor and record formats, reset behaviour, conflict rules |
| doc/protocol_models.rst | the Murphi models, their findings and counterexamples |
| doc/design_review.rst | the review findings and what covers each |
| doc/integration.rst | hand-off views, pins, clocks, scan, supplies and the area that the rebanking cost |
| runs/runs.rst | the table of runs and a record of each |
