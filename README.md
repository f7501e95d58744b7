# sandspit_yc

sandspit_yc is the Y/C separator of a four-input analog video decoder for
security recorders. It takes time-multiplexed 10-bit composite samples of four
NTSC or PAL channels at up to one sample per cycle of a 115 MHz clock, blends
a 2-D adaptive comb with a frame comb by a motion factor, and delivers 10-bit
Y with Cb/Cr 4:2:2. Frame stores lie in DRAM behind a 64-bit AXI4 master, and
registers are reached over AXI4-Lite. The block is one flat level in IHP
SG13G2 with eight RM_IHPSG13_1P_512x64_c2_bm_bist line-buffer SRAMs.

![Routed layout, run full-2](doc/images/layout.png)

The design is not signed off. After the RTL freeze, changes with a written
reason added root clock gates on a free-running run_q register, made the
port and AXI4 read-data registers load only for data, cleared the filter
banks with rst_n and gave each window lane its own selects (specification
2.2, 5.6 and 9, design review DR-15 to DR-24). The outline stayed at its
frozen size. Run full-2 took that RTL through both clock trees, routing and
GDS, and a whole sign-off run judged its routed database before any repair;
the post-route ECO stage then ran one round on it. The idle power, gating,
fanout and clock insertion targets are met; setup, hold, slew,
capacitance, the lite_clk match and metal density are not, and every miss
stands in `signoff/pending`.

## Targets and results

Figures are from run full-2 unless a row names another. Its flow stages ran
at commit ff7302b (RTL of 6f1779f), its sign-off run at ff7302b's
configuration, its ECO round at 8002f38 and its own checks at 6b486a0. The
record "Second full pass" is in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.70 ns, 0.26 ns uncertainty, 5% derates | before the ECO: WNS -1.999 ns, TNS -56.41 ns (167 endpoints) in func and capture at the slow corner; after one ECO round: WNS -2.164 ns, TNS -11.16 ns (21 endpoints), on stall_q to a line-buffer gate enable | full-2 sign-off; full-2 ECO round 1 (sign-off slack and electrical) |
| Hold | 0 | before the ECO: -0.220 ns (16 endpoints) slow, -0.126 ns (45 endpoints) fast; after one ECO round: met at every corner, worst +0.040 ns | full-2 sign-off; full-2 ECO round 1 (sign-off slack and electrical) |
| Slew, capacitance, fanout | Liberty and SDC | before the ECO: 115 slew and 21 capacitance misses at the slow corner, no fanout miss; after one ECO round: 23 slew and 16 capacitance misses | full-2 sign-off; full-2 ECO round 1 (sign-off slack and electrical) |
| DRC, LVS | clean | DRC clean (no marker; density not checked); LVS clean | full-2 sign-off |
| Routing | no violation | 0 after detailed routing, 0 antenna violations | full-2 |
| Static IR drop | at most 3% | 0.154% on the worse supply | full-2 sign-off |
| Clock insertion delay | at most 2.7 ns | core_clk mean 2.303 ns, max 2.630 ns; lite_clk mean 2.694 ns, max 2.727 ns (slow) | full-2 check-clocks |
| Clock trees matched | within 0.1 ns (own limit) | 0.391 ns apart at the slow corner; the fast corner passes | full-2 check-clocks |
| SRAM clock lead | 0.5 to 1.1 ns | 0.735 to 0.794 ns (slow), at most 0.353 ns at the fast corner | full-2 check-clocks |
| Idle power | at most 15% of workload, standard cells | 3.97% (1.636 of 41.157 mW) | full-2 power-ratio |
| Gated flops | at least 90%, from activity | 97.13% of 11,888 flops stopped in the workload; 99.80% behind a gate by structure | full-2 gated-share |
| Power, workload | none | 47.998 mW at the typical corner, 6.840 mW of it in the SRAMs | full-2 |
| Metal density | the kit's rules | below the kit's minima on Metal1 to Metal5 with the kit's filler at its batch settings; TopMetal2 left to the chip | views-1 (full-1's layout) |
| Dropped samples, PAL workload, 80-cycle read latency | 0 | 0 | bench `workload` |
| Workload cycles | at most 100,000 | 88,337 | bench `workload` |
| Input load | at least 61.6% | 61.68% | bench `workload` |
| Input buffer peak | 64 entries | 1 | bench `workload` |
| Latency D + P | at most 32 samples | 24 at most in the runs without stalls | bench |
| Outline | frozen, 3:2 | core 2438.40 x 1629.18 um (3.973 mm^2), die 2458.56 x 1644.30 um (4.043 mm^2) | full-2 floorplan |
| Starting utilization | at most 56% at the frozen outline | 53.4% (922,065 um^2 of cells, 1,200,819 um^2 of SRAMs) | full-2 floorplan |
| Planned size | about 32,000 cells | 41,418 logic cells and 11,888 flops after synthesis; about 62,000 cells placed | full-2 |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 90.0% (four survivors, see open items) | full-2 sign-off |
| Coverage | 90% lines and branches | 99.65% lines, 98.93% branches, no exclusion | full-2 sign-off |
| Scan | 8 chains, no chain across a clock | 8 chains shift back on the placed netlist; 202 of 231 input boundary flops capture both values of their port, in 12 patterns | CI |

## Open items

- Setup misses at the slow corner on the line buffer's window muxes, whose
  outputs cross the die to the shared slot_x registers on the smallest
  cells: the repair before routing saw shorter wires than the router made.
  One ECO round closed hold at every corner and cut the setup misses from
  167 endpoints to 21, but its worst path grew to -2.164 ns, so the stage
  kept the database before it. That path is the stall_q enable of a
  line-buffer clock gate in a corner, whose last gate drives a 2 mm route.
  The next full run carries wire parasitics fitted to the sign-off's
  extraction into the repair before routing.
- Slew and capacitance miss on weak drivers of long routes (115 and 21
  pins before the ECO, 23 and 16 after one round).
- The lite_clk tree is matched to core_clk on placement estimates and ends
  0.39 ns late after routing, 0.027 ns over the 2.7 ns insertion limit. The
  ECO now trims the lite_clk chain on extracted figures; that step has run
  in a session of its own (0.386 to 0.029 ns) but not yet in a round.
- `runs/signoff.csv` holds full-1's figures, so the sign-off's record check
  fails until a run with `SIGNOFF_ARGS=--record` renews it.
- Metal fill with the kit's filler at its batch settings leaves Metal1 to
  Metal5 under the kit's 35% minimum; only the chip can fill TopMetal2.
  The sign-off configuration runs without density, and
  `signoff/sandspit_yc_density.toml` runs it.
- The hand-off views and the integration notes are built from full-1's
  layout; the release views wait for the closure run.
- The scan capture probe reaches 202 of the 231 flops that have an input
  port in the cone of their D pin. Every composite port register, every
  AXI4 read-data and response register and every register that an
  AXI4-Lite write loads from s_axil_wdata is among them. The 29 others have
  cones of more than 24 inputs, which the probe's exact solver does not
  take: irq, the twelve irq_status bits, eight bits of s_axil_rdata, the
  four writer-queue ready bits, the three reserve_count bits and
  request_valid. Whether a capture cycle can reach them is not decided.
- insert_buffer numbers buffers and nets from one counter, so the clock-tree
  stage can leave a buffer with the name of a net (root_delay36599 and
  root_delay36600 after the tree of run full-3). Verilog refuses such a
  netlist. The ECO stage renames those nets before anything else, so the
  final netlist and the views are clean. The base variant's routed
  database keeps them, so `make scan-shift` runs on the ECO's database and
  not on that one.
- The four-state simulation clocks every gate with an unknown enable at
  power-up, so it cannot see a bank whose gate lacks its reset term; bench
  run `reset_core` covers that with rst_n in mid-traffic.
- AXI4 IDs have no reset and are unknown until the first transfer of their
  channel. The four-state check judges them only while their valid is high,
  since an ID is payload of its address channel.
- Four mutants survive. Three have a written argument that no port
  sequence tells them from the design, and the comb2d one changes only
  power:
  - The stall register without its reset (`core_reset_n` stuck at 1 in
    u_stall) loads the frame store's waiting and request terms instead of 0.
    Whenever the registered reset is low, the frame store has been in reset
    since the edge before, so both terms are 0 and the register takes 0 in
    every reset cycle either way, also in a one-cycle rst_n during a stall.
    Traced in every cycle of the `reset_core`, `stalls`, `overflow` and
    `reset_lite` runs, stall_q is the same in both.
  - The line buffer's `fetch_start` stuck at 0 keeps the moves that a
    disable or lite_rst_n left listed, and runs them after the restart. They
    write only word W, the old line's last word, and end before any stored
    word 1 or later. After a restart a line is read at word W only if it
    stored word W itself, which rewrites word W of every older line. The
    `settings` case and the lite_rst_n restart of the gating sequence run
    stale moves, and every result stays exact.
  - The comb2d work term stuck at 1 keeps the root gates open, which changes
    power and no output; the bench cannot see it at the ports.
  - The frame store's work term 'fetch_valid || reserve_count != 0 ||
    m_axi_awvalid || m_axi_wvalid' stuck at 0 never changes run_q, because
    each of its parts holds only in cycles in which another work term
    holds as well. The line buffer keeps its own fetch_valid with the same
    load and stall, behind a root gate with the same enable, and the frame
    store is in reset whenever the line buffer is, so the line buffer's
    copy is set whenever the frame store's is. An AXI4 write valid
    belongs to the newest write, which cannot have its response yet,
    because AXI4 answers a write only after its address and its data are
    taken and rst_n resets the DRAM controller as well (specification 2.2).
    The count of unanswered writes is then at least 1. A reserved word is
    either in the fetch stage, where fetch_valid is set, or ready in the
    writer queue. A ready word waits only behind a write valid or at the
    limit of 255 writes, and it is issued in the first cycle in which
    neither holds it. With no write valid and no unanswered write, the head
    word can therefore be ready only in the cycle after its push, and the
    line buffer's slot_valid is set in that cycle. Reads in flight are a
    work term of their own and are not part of the mutated term. A
    monitor of the term, attached for one trial and not kept in the
    repository, never saw it hold alone in the twelve bench runs, nine
    more with random ready and latency, and a case with WREADY held low
    while every channel was disabled (415 cycles with words reserved and a
    write valid). The mutant passed all of these runs. The argument leaves out only a DRAM
    controller that breaks AXI4 with a write response before the write's
    address or data is taken.
- A channel restarted while reads for its old lines are still out can write
  a frame-store word that one of those reads fetches, when its first lines
  are short (20 samples). Table 8 of the sandspit_yc interface does not
  cover this, and the gating sequence restarts with lines of 60 samples
  there.
- The cell count is 29% over the planned 32,000 after the changes after
  freeze (reset of the filter banks and the per-lane selects).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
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

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make gds` (with metal fill), `make eco`, `make check-floorplan`,
`make signoff-early`, `make scan-shift` and `make reset-xcheck`. `build/` may
be a link to a folder elsewhere; every stage is redone when the content of
its inputs changes.

## Repair after routing

    make eco

The ECO stage takes the routed database (`6_final.odb` of the base
variant) into a flow variant of its own, `eco`, and repairs it in rounds.
Each round reads the parasitics of the sign-off's extraction at the slow
and fast corners, splits every clock net of more than 8 sinks, repairs
slew, capacitance and fanout, then setup and hold, legalizes only the new
and resized cells, and routes the changed nets again. A round is kept when
it converges, that is when none of the misses grows and at least one
shrinks. The misses are the total negative slack of setup and of hold over
both corners and the counts of slew, capacitance, fanout and router
misses. The worst slack alone does not decide, because rerouting can
lengthen a few repaired nets, and the next round repairs them on their
extracted parasitics. The kept database
is finished by the stock final report and GDS steps of the `eco` variant,
and it is the one that `make signoff` judges. `-D flow_variant=base` on a
sign-off run judges the routed database ahead of the repair.

The flow's estimates of wire parasitics (`flow/layer_rc.tcl`) are fitted to
the sign-off's extraction of a routed database by
`scripts/fit_layer_rc.py`, with the corner's capacitance scale (1.12 at the
slow corner, 0.88 at the fast one). The final timing of each corner reads
the sign-off's extraction as well.

## Hand-off views

    make views read-back

`make views` writes GDS, LEF, Liberty at the slow and fast corners,
netlists, SPEF and the macro's SDC into `build/views/` from the routed
database that `VIEWS_ODB` names (the base variant's by default). `make
read-back` places the macro from its views in a small die and checks its
pins, obstructions, antenna data and port timing. `make density` runs the
kit's density rules on the filled GDS. The notes for the chip are the
document "sandspit_yc integration" in `doc/`.

## Sign-off

    make signoff

It builds the design to GDS, repairs it after routing (`make eco`), runs
`signoff run signoff/sandspit_yc.toml` on the repaired database (modes
func, shift and capture at the slow and fast corners), runs the
sign-off power check a second time on the bench's idle run, and then the
project's own checks, each with its planted fault:

| Check | Target | Limit |
|---|---|---|
| Scan shift through every chain of the final netlist, capture at the input boundary flops | `scan-shift` | every chain shifts back after its length, every probed flop captures its port |
| Four-state reset simulation (Icarus) | `reset-xcheck` | no control output unknown after reset, Y and C known in every result |
| Frozen outline, starting utilization, keep-outs, pins, macros, chains | `check-floorplan` | the frozen core, at most 56% starting utilization, the floorplan rules |
| Clock insertion, spread and SRAM lead, one corner a session | `check-clocks` | at most 2.7 ns, spread 1.0 ns, means within 0.1 ns, SRAM lead 0.5 to 1.1 ns (slow) |
| Share of flops whose clock stopped in the workload's activity, structural share beside it | `gated-share` | at least 90% |
| Standard-cell idle power against workload power | `power-ratio` | at most 15% |
| Hand-off views read back as a macro in a small die (after `make views`) | `read-back` | pins on the specified sides, obstructions and antenna data, port timing within 50 ps of the block's |

`scripts/own_verdict.sh` fails the target on any miss that `signoff/pending`
does not list; rows of the own checks use the target's name as their key.
