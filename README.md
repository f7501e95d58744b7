# sandspit_yc

sandspit_yc is the Y/C separator of a four-input analog video decoder for
security recorders. It takes time-multiplexed 10-bit composite samples of four
NTSC or PAL channels at up to one sample per cycle of a 115 MHz clock, blends
a 2-D adaptive comb with a frame comb by a motion factor, and delivers 10-bit
Y with Cb/Cr 4:2:2. Frame stores lie in DRAM behind a 64-bit AXI4 master, and
registers are reached over AXI4-Lite. The block is one flat level in IHP
SG13G2 with eight RM_IHPSG13_1P_512x64_c2_bm_bist line-buffer SRAMs.

![Placed layout, run place-3](doc/images/placement.png)

The design is not signed off. The RTL, testbench, constraints and flow
through placement are complete, and timing is met at placement. The clock
trees and global routing have been run once; detailed routing, GDS and the
full sign-off have not been run to their end yet.

## Targets and results

The figures below are from commit 7924829. Bench figures come from
`signoff run --only lock,design,bench,coverage,mutants` at that commit, and
layout figures from run place-3 (the record "Placement runs" in `runs/`, section 4).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 8.70 ns | WNS +0.191 ns, TNS 0 at placement, slow corner, ideal clocks | place-3 |
| Setup uncertainty, derates | 0.26 ns, 5% | in the SDC, accepted by `signoff --early` | place-3 |
| Dropped samples, PAL workload, 80-cycle read latency | 0 | 0 | bench `workload` |
| Workload cycles | at most 100,000 | 88,337 | bench `workload` |
| Input load | at least 61.6% | 61.68% | bench `workload` |
| Input buffer peak | 64 entries | 1 | bench `workload` |
| Latency D + P | at most 32 samples | 24 at most, in the eight runs without stalls | bench |
| Starting utilization | 52% | 52.0% (core 2436.96 x 1625.40 um, die 2457.12 x 1640.52 um) | place-3 |
| Outline | 3:2 | 3:2 core and die | place-3 |
| Planned size | about 32,000 cells | 35,662 logic cells (43,307 with buffers, ties and SRAMs), BPF_TAPS = 11 | place-3 synthesis |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 100% | function check |
| Coverage | 90% lines and branches | 99.46% lines, 98.31% branches | function check |
| Clock insertion delay | at most 2.7 ns | mean 2.21 ns core_clk, 2.18 ns lite_clk after the tree; largest 2.684 ns after global route | cts-1 |
| SRAM clock lead | 0.5 to 1.1 ns | 0.77 to 0.87 ns | cts-1 |
| Hold, both corners | 0 | -0.044 ns after global route, not yet after routing | cts-1 |
| Static IR drop | at most 3% | not run | |
| Idle power | at most 15% of workload | not run | |
| Gated flops | at least 90% | not measured on the netlist | |

## Open items

- Detailed routing, antennas, fill and GDS are not finished, so no sign-off
  check after `--early` has run. The clock-tree and global-route trial
  (cts-1) is recorded in `runs/`.
- The idle-power ratio and the gated-flop share have no script yet. The
  scan shift simulation runs on the placed netlist and the four-state reset
  simulation on the RTL; neither has run on a routed netlist.
- AXI4 IDs have no reset and are unknown until the first transfer of their
  channel. The four-state check judges them only while their valid is high,
  since an ID is payload of its address channel.
- Two mutants survive. The stall register's lost reset changes no output,
  because every valid bit that it would hold is cleared by the same reset.
  The line buffer's `fetch_start` stuck at 0 leaves stale moves listed after
  a restart, but every word that they write is rewritten by the restarted
  line's own stores before any read. Neither has a test.
- The cell count is 11% over the planned 32,000 at the smallest tap count.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and its self-test |
| `tests/cases/` | cases that `tests/cases/gen_cases.py` writes (generated, committed with the generator) |
| `tb/` | self-checking testbench and AXI4 DRAM model |
| `constraints/` | SDC by mode |
| `flow/` | OpenROAD-flow-scripts settings and hooks |
| `scripts/` | floorplan check, fault demonstrations, stage stamps, layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and run records |

## Tools

The project needs the `signoff` command, which is the project's sign-off,
and OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with
read_slang, OpenROAD, Verilator, Python 3 and KLayout's Python module, as
installed on the build machine.

## Test command

    make ci

It runs the model's self-test, checks that the committed cases are what the
generator writes, runs the four-state reset simulation (Icarus), runs `signoff run signoff/sandspit_yc.toml --only
lock,design,bench,coverage,mutants`, and beside it the flow through
placement, the floorplan check with its planted fault, the flow's own stop
checks with their planted faults, `signoff run --early` on the placed database,
and the scan shift simulation through all eight chains of the placed
netlist. The flow stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply.

Other targets: `make synth`, `make floorplan`, `make place`,
`make check-floorplan`, `make signoff-early`, `make scan-shift`,
`make reset-xcheck` and their `-fault` demonstrations. `build/` may be a link to a
folder elsewhere; every stage is redone when the content of its inputs
changes.
