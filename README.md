# Hessonite-SRE

Hessonite-SRE is the stream reassembly engine of a four-port GigE Vision
frame grabber. It takes GVSP packets from four 1000BASE-T MACs, writes each
packet's payload into host memory at the place that its block and packet ID
give, asks the camera to resend what was lost, and releases every block to
the host in order. It is built for IHP SG13G2 at 103 MHz as four hardened
port partitions (`sre_port`) and a top level (`sre_top`), with 18 SRAMs. Each
port's payload buffer is made of four 512x64 SRAMs, because the kit's release
withdrew the 1024x64 macro.

![Top level after placement](runs/pictures/placement_4_sre_top.png)

The layout above is placement 4: the partitions `u_port0` and `u_port1`,
the top region with its page table and bitmap, then `u_port2` and `u_port3`
mirrored.

**Status: not signed off.** No level has a SIGNOFF PASS yet. What is open is
listed in `signoff/pending` and below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 9.708 ns (103 MHz) | see the runs table | runs/runs.rst |
| Ring clock | 40 ns, asynchronous | constrained, crossings bounded | constraints/ |
| Uncertainty | 0.3 ns setup, 50 ps hold | in every SDC | constraints/ |
| Port budgets | MAC 3.9, AXI4 4.9, resend 4.4, ring 18 ns | early sign-off passes | `make port-early top-early` |
| Line rate | 100% on all four ports | 100.00% | bench `+test=workload` |
| Read latency | at most 7 cycles | 6 cycles | bench `+test=workload` |
| Utilization | 52% in each partition | 50.2% after placement | placement_4 |
| Channels | at most 30 um | 20.16 um | placement_3 |
| Outline | about 4:1 | 4.20:1 | placement_3 |
| Scan | 16 balanced chains per level | 16 chains of 268 or 269 (partition), 798 (top) | placement_4 |
| Layers | Metal1 to TopMetal1 | floorplan check passes | placement_4 |
| Static IR drop | 2.0% partition, 1.0% top | not measured | |
| Cells | about 79,000 placed, 18 SRAMs | 126,224 placed, 18 SRAMs | placement_4 |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI steps: lock, bench and mutants, elaboration at 4, 8, 9 and 12 streams per port, the partition through placement, its equivalence check, early sign-off of both levels, the floorplan checks |
| `make bench` | the ten bench runs in Verilator, `make bench-poppy` in the simulator |
| `make model` | the two Murphi models of the window, resend and release rules (installs rumur; not in CI) |
| `make port-place top-place` | both levels through detailed placement |
| `make port-final top-final` | both levels through routing and GDS |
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
- OpenROAD, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification: units, clocks, resets, memories, read path, floorplan, power, sizes and margins |
| doc/interface.rst | ports, registers, frame, descriptor and record formats, reset behaviour, conflict rules |
| doc/protocol_models.rst | the Murphi models, their findings and counterexamples |
| doc/design_review.rst | the review findings and what covers each |
| doc/integration.rst | hand-off views, pins, clocks, scan, supplies and the area that the rebanking cost |
| runs/runs.rst | the table of runs and a record of each |
