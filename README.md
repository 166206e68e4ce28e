# Hessonite-SRE

Hessonite-SRE is the stream reassembly engine of a four-port GigE Vision
frame grabber. It takes GVSP packets from four 1000BASE-T MACs, writes each
packet's payload into host memory at the place that its block and packet ID
give, asks the camera to resend what was lost, and releases every block to
the host in order. It is built for IHP SG13G2 at 103 MHz as four hardened
port partitions (`sre_port`) and a top level (`sre_top`), with 18 SRAMs. Each
port's payload buffer is made of four 512x64 SRAMs, because the kit's release
withdrew the 1024x64 macro.

![Top level after routing](runs/pictures/routing_3_sre_top.png)

The routed top level of run routing_3: the partitions `u_port0` and
`u_port1` (named `g_port[0].u_port` and `g_port[1].u_port` in the netlist),
the top region with its page table and bitmap, then `u_port2` and `u_port3`
mirrored, under the north corridor.

**Status: not signed off.** No level has a SIGNOFF PASS yet. The routed
partition passed 24 of 29 checks in its first whole sign-off run, DRC and
LVS among them; the top has been routed but not run through sign-off. What
is open is listed in `signoff/pending`, in runs/runs.rst and below.

## Open

- Two bench runs fail and stay in as listed misses. In `duplicates` a copy
  that reaches the top before its block's release is decided after it and
  counted as NOT_OPEN, a fault of the top's RTL. In `errors` a 14- to 16-byte
  frame with a good MAC and EtherType is counted as an Ethernet drop where
  the specification gives an IPv4 drop, a fault of the parser. The top's mutants cannot run until every run passes.
- Mutants at the partition level: 19 of 30 caught, against a bar of 26.
- The fixes for structure, crossings and gate-level simulation of the
  partition have not been through a whole sign-off run yet.
- The top: no whole sign-off run, no flat timing across the hierarchy, no
  IR drop with real feed points from the chip grid.
- The partition's read select sits between the SRAM pairs, so 243 nets
  cross the SRAM stack on TopMetal1 and its detailed route takes 20
  minutes; a placement region in the east column is the next step.
- CI takes about 30 minutes, above the 20-minute aim, because the top's
  early check needs the routed partition's timing views.
- The partitions are instantiated as `g_port[k].u_port` rather than
  `u_port0` to `u_port3`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 9.708 ns (103 MHz) | partition +1.351 ns setup by sign-off; top +0.153 ns by our own extraction | signoff_port_1, routing_3 |
| Hold, fast corner | 50 ps uncertainty | partition +0.065 ns by sign-off; top +0.075 ns by our own extraction | signoff_port_1, routing_3 |
| Ring clock | 40 ns, asynchronous | crossings listed and bounded | constraints, signoff_port_1 |
| Port budgets | MAC 3.9, AXI4 4.9, resend 4.4, ring 18 ns | early sign-off of both levels passes | `make port-early top-early` |
| Line rate | 100% on all four ports | 100.00% | bench `+test=workload` (8 of 10 runs pass) |
| Read latency | at most 7 cycles | 6 cycles | bench `+test=workload` |
| Utilization | 52% in each partition | 51.4% routed | signoff_port_1 |
| Channels | at most 30 um | 20.16 um | placement_3 |
| Outline | about 4:1 | 4.20:1 | placement_3 |
| Scan | 16 balanced chains per level | 16 chains of 268 or 269 (partition) and 798 (top) | placement_4 |
| Layers | Metal1 to TopMetal1 | floorplan check and sign-off routing pass | placement_4, signoff_port_1 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.04% fed over its own straps; top not measured | signoff_port_1 |
| DRC and LVS | kit decks, no waiver | partition clean; top not run | signoff_port_1 |
| Cells | about 79,000 placed, 18 SRAMs | 4 x 24,971 + 57,805 = 157,689 routed, 18 SRAMs | routing_3 |

The cell count is twice the estimate, mostly from the top's per-stream
registers and the partition's leader queues; runs/stream_count.rst gives the
counts at each stream count tried and why four streams per port was chosen.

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
