# Lewis-RVC

Lewis-RVC is the remote-line victim cache of a server node controller, one per
socket link, in ASAP7 at 1.0 GHz. Dirty lines that a local cache evicts and that
are homed on another socket are parked here, so a re-read does not cross the
link. The cache holds 1,024 lines in 128 sets of eight ways, split over four
hardened bank partitions (`rvc_bank`, two ways each, seven SRAMs each) around a
top (`lewis_rvc`) with the request router, the presence filter, the recall
engine, a writeback buffer in nine register files, and the registers.

![Routed bank partition](doc/images/rvc_bank_routed.png)

The routed bank partition (`rvc_bank`, 125 x 153 um, run `bank-repeaters`):
seven SRAMs in five columns along the north edge, the band of 1,088 repeaters
just below them, logic towards the pins on the south edge. The whole die (125 x
773.28 um, four banks around the spine, run `top-repeaters`) is in
`doc/images/lewis_rvc_routed.png`.

**Status.** Revision 2 (a repeater set in every bank for the traffic that
crosses it) is built at both levels. The bank partition is signed off: its
whole run of the installed `signoff` command ends in `SIGNOFF PASS` and is
recorded. The top is routed to GDS with no router marker and is not signed
off. Its sign-off checks were run as subsets (below), and signal and clock
slew, static IR drop, the die-area ceiling, inter-level skew and the per-port
search of four timing checks stay open. The ECO revision is built at both
levels: the bank's passes every sign-off check but electrical, on one pin of
its frozen SRAM clock trunk, and the top's is open on slew. Every open item
stands in `signoff/pending` with its figure and cause.

**RTL freeze.** The RTL was frozen at commit `b069f2c` and reopened for the
repeater set alone, with the top's sign-off electrical report of run
`top-final` as the reason (commits `a1222e9`, `299bd3f` and `87292d2`, the
last taking the register port's held fields into the core clock once they
cross two banks). It is frozen again at commit `87292d2`. Later RTL changes
need a reason from a report, a review or a failing test, named in their
commit.

## Targets and results

Figures come from the runs named in `runs/runs.csv`: `bank-repeaters` (bank,
layout of commit `00271f7`, whose bank inputs are unchanged since), and
`top-repeaters` (top, layout of commit `f367426`). "Sign-off" means the
installed `signoff` command, "flow" the flow's own report on the extraction
that sign-off uses, and "own" one of the project's scripts (`make
own-checks`).

| Target (requirements) | Limit | Bank (`rvc_bank`) | Top (`lewis_rvc`) | Status |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | +59.8 ps, sign-off | +34.3 ps, sign-off subset (banks timed by their views) | met |
| Hold at FF, 5 ps uncertainty | WNS >= 0 | +10.7 ps, sign-off | +12.3 ps, sign-off subset | met |
| Flat timing across both levels (own) | WNS >= 0 | | setup +9.6 ps at SS, hold +11.9 ps at FF, both modes | met |
| Max transition, data | 120 ps | 0 pins over, sign-off; 14 over 90 ps (flow) | 76 pins over at SS, sign-off subset | open at the top |
| Max transition, clock nets | 60 ps | passes, sign-off (worst 30 ps at TT) | 13 clock pins over at SS (worst 82.6 ps), flow; sign-off's clock check not run | open at the top |
| Line rate, 1:1 workload on a full cache | >= 100 requests per 100 cycles | 100 (`lewis_rvc_tb +test=workload`) | | met |
| Read hit, request to response | <= 11 cycles | 8 (`lewis_rvc_tb +test=latency`) | | met |
| Utilization (own) | 52% bank, 50% top | 51.5% | 48.6% of the core the banks leave | met |
| Die area (locked ceiling) | 19,100 um2 bank, 96,400 um2 top | 19,095.8 um2 | 96,626.0 um2 (sign-off goals) | open at the top: the outline rule gives more than the ceiling |
| Channels between partitions | <= 12 um | 8 um | | met |
| SLVT share of cells (own) | <= 25% | 1.0% | 6.0% | met |
| Hold buffers, share of cell area, every HB cell counted (own) | <= 10% | 2.7% | 3.4% | met |
| Static IR drop per rail | 1.0% bank, 2.0% top, 3% summed | 0.70% VDD, 0.68% VSS, sign-off | 3.63% VDD, 3.32% VSS, sign-off subset | open at the top |
| Wires over a bank, longest straight piece (own) | <= 100 um | | 3 signal nets over (up to 152.8 um), and the four control pieces that cross by design | open at the top |
| Router DRC markers | 0 | 0 | 0 | met |
| DRC and LVS (sign-off decks) | clean | pass | LVS passes, sign-off subset; DRC not run on revision 2 | open at the top |
| Placed cells, all levels | about 100,000 | 18,316 | 54,968 | 128,232 with four banks |
| Recall-table entries | 13 to 24 | | 13 | chosen, record "First synthesis" |
| Coverage, lines and branches | >= 90% | 100%, 100% | 99.7%, 99.3% | met |
| Mutants caught, all and control | sign-off's bars | 96.7%, 100% | 96.7%, 90% | met |

The placed cell count is above the planned "about 100,000" of the
requirements. The plan's estimate had 16,000 cells of the top's own logic and
21,000 a bank. Synthesized, the top's own logic is about 28,400 cells (the
scan flops and the wide port registers that the estimate left out), and the
top places about 17,000 buffers for its long spine nets and ports. With the
repeater set, each bank places 18,316 cells. Nothing was padded or cut to meet
the figure, and the corrected planned size is the one in the table.

Clock insertion delay and skew between the levels (own, `make
inter-level-skew` on `top-repeaters` with `bank-repeaters`): the bank flops of
`u_bank1`, `u_bank2` and `u_bank3` are reached within the bounds (62 ps at SS,
26 ps at FF), but those of `u_bank0` are reached 102.5 ps after the top's at
SS and 77.8 ps at FF. Its clock pin is fed by one piece across `u_bank1` from
the trunk's entry into the spine and arrives about 68 ps after its aim.
Flat hold across the boundary is met (+11.9 ps at FF).

Sign-off runs. The bank's whole run (`build/signoff/rvc_bank`, run
`bank-repeaters`) ends in `SIGNOFF PASS` with 29 checks passed and is
recorded in `runs/signoff.csv`. For the top of revision 2 no whole run ended
in this session: the first was stopped when gate-level simulation showed a
broken path in its netlist (record "Top: the repeater set across the near
banks"), and after the fix the layout checks and the function checks were run
as two subsets (`--only`), which leave out drc and the per-port search.
Of the layout checks (`build/signoff/lewis_rvc_layout`), placement, size,
structure, grid, macros, crossings, equiv, rtl, parasitics, slack, corners,
gatesim, routing, lvs, power and levels pass; electrical and ir stay open and
the die-area goal fails. The function checks (`build/signoff/lewis_rvc_function`:
design, bench, coverage, mutants) pass.

The per-port search that the clock, SDC, constrained and exception checks
share was measured on the revision-1 top with a patience of 24 (run
`top-clocks-rate`, same 2,158 ports): it makes two passes over the ports,
the first took about 70 minutes and the second ran at about 15 ports a
minute, so one search takes about 3.5 hours at SS in each mode, against the
60 minutes that the default patience allows. A whole top run with patience
12 therefore takes about 4 hours and must start at the beginning of a
session on a finished layout. The four checks stay in `signoff/pending` under
a `tool:` reason with these figures.

ECO revision (run `bank-eco` and `top-eco`, record "ECO revision of the
repeater-set layouts"). The bank's ECO changes 49 of 18,323 instances (0.27%),
mends every signal pin over 90 ps and keeps hold at +5.9 ps at FF with 10 ps of
uncertainty (flow). Its whole sign-off run (`build/signoff/rvc_bank_eco`) passes 28 checks and fails
electrical on one clock-tree pin, `sram_clock_trunk/A` at 114.7 ps at SS against
90 ps, which the ECO keeps frozen, and record. The equivalence checker proved
both ECO netlists equal to their base netlists. The top's ECO changes 813 of 54,981
instances (1.48%) and leaves 183 pins over the tightened limits (281 before),
130 of them on wires across a bank, which a frozen layout cannot shorten.
In sign-off (subset without drc and the per-port search) its slack passes
(setup +33.7 ps at SS, hold +3.5 ps at FF) and electrical fails with 202 pins
over 90 ps at SS. The configurations `signoff/rvc_bank_eco.toml` and
`signoff/lewis_rvc_eco.toml` hold the project's own copy of the locked limits
of each level with the ECO's two changes (hold uncertainty 10 ps, data
transition 90 ps), since a configuration cannot override a locked value.

Layouts of record. The bank of `bank-repeaters` and its ECO were built at 4
threads, the top of `top-repeaters` and its ECO at 12 and 4. `make` runs every
stage at 8 threads (`NUM_CORES`), and detailed placement and routing depend on
the thread count, so `make` rebuilds layouts that differ in detail from these;
`make NUM_CORES=N` with the counts above gives them again.

What is closed: the specification with the second review's six cases and the
revision-2 review (R18 to R22), the protocol models, the full-size RTL with
the repeater set and both testbenches passing every run, full scan at both
levels (chains stitched by location through the repeaters, balanced within
0.1%, a chain walk and a shift simulation of the routed netlists), the bank's
whole sign-off, both levels routed to GDS with the repeater set, the bank's
ECO revision, and the hand-off views.

What is open (all in `signoff/pending`):

- Signal slew at the top, on a few nets whose cells were placed in the
  channel between `u_bank3` and `u_bank2` or in the south strip (reset retime
  flops, parts of the register decode and the scan links between them), so
  their nets cross a whole bank (5 nets over 100 um), and on the scan
  enable's leaves in the spine. A soft placement blockage over the channels
  is the next fix.
- Clock slew on the clock nets that cross a bank (the architecture's
  condition for a clock repeater bit in the bank is met and the bit is not
  built), and on a few spine and register-port clock buffers.
- Inter-level skew of `u_bank0` (above).
- The per-port search of four timing checks (above), and a whole top run.
- The top's ECO revision, open on slew (below).

Surviving mutants: none in the bank's own bench, and in the top the three
argued in the plan's verification section to be invisible at the ports. At a
release only the bank's design bench counts, which is the top's bench, and
there two repeater mutants cannot be seen (a register address bit that the
top ignores, and an inverted bit of the south nets, which two banks invert
back); the bank's own bench catches both.

## Documents

- `doc/plan.rst`: the specification and plan (units, pipeline, clocking,
  partitions, floorplan, budgets, scan chains and verification).
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/protocol_model.rst`: the Murphi models of the protocol and what they
  decided.
- `doc/design_review.rst`: the review findings (R1 to R22) and the tests or runs
  that cover them.
- `doc/integration.rst`: notes for chip integration and the hand-off views
  (`build/handoff/`), with tables generated from the built views.
- `runs/`: the table of runs (`runs/runs.csv`), the recorded sign-off figures
  (`runs/signoff.csv`) and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, and their versions.

## Building

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Verilator, Yosys, KLayout, rumur (for `make model`),
the tools named in `tools/README.rst`, and the installed `signoff` command,
which is the project's sign-off. Make `build/` a link to a folder outside the
checkout if results should survive a new checkout. Each stage runs again only
when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make` | both levels of both revisions from RTL to GDS, and their hand-off views (`make handoff`) |
| `make handoff` | the hand-off views of the base and ECO revisions at both levels, one folder each: `build/handoff/REVISION/LEVEL` (`base` or `eco`, `lewis_rvc` or `rvc_bank`), with the database (`.odb` and DEF), GDS, netlist, SPEF for SS, TT and FF (one extraction under three names, since the kit has one set of RC rules), SDC for `func` and `shift` written by the timer from `constraints/`, LEF, Liberty for SS, TT and FF, and a `MANIFEST.txt` of every file and the stage that made it; `make handoff-base` and `make handoff-eco` build one revision |
| `make check-handoff-sdc` | times each hand-off folder's layout with the project's constraints and with its written SDC, in both modes, and fails where the two differ (about 50 minutes; `HANDOFF_CHECK=base/rvc_bank` picks folders) |
| `make integration-tables` | after `make handoff`, the generated tables of `doc/integration.rst` (`doc/integration_tables.rst`) from the hand-off folders |
| `make signoff` | `make handoff-base`, then the whole sign-off of the bank and of the top, one at a time, then `make own-checks` (at the default patience the top's per-port search times out after 60 minutes, see above) |
| `make own-checks` | flat timing, inter-level skew, the four-state reset simulation, the scan chain walk and shift simulation, the utilization, SLVT and hold-buffer shares, and the longest straight wire of each signal net over a bank (at most 100 um) |
| `make check` | the test command, which CI runs (below) |
| `make bench` | every run of both testbenches in the simulator |
| `make model` | the Murphi models of the protocol (outside CI, about 2 minutes) |
| `make views-bank`, `make views-top` | one level to routed GDS and its views |
| `make eco` | the ECO revision of both levels from their routed layouts, with its views (under `build/rvc_bank_eco/` and `build/lewis_rvc_eco/`); `make` runs it after the base revision |
| `make signoff-eco` | `make eco`, then the whole sign-off of both ECO levels, then `make own-checks-eco` (instances changed against the base layout, at most 3%; equivalence with the base netlists; shares; flat timing; wires over the banks) |
| `make pictures` | layout pictures into `doc/images/` |

`make check` runs, each step with its own log under `build/check/`: sign-off's
lock, design, bench, mutant and coverage checks at both levels; the bank's flow
through placement, which fails on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply; the scan chain walk on the
placed bank and its planted broken chain; the equivalence proof of that placed
netlist against the RTL; `signoff run --early` at both levels; the floorplan
check and its planted failing case; the planted failing case of the share check;
the four-state reset simulation and its planted failing case; and the planted
failing cases of the inter-level skew check, the check of wires over the banks
and the count of the instances that an ECO changes. It ends with the line
`checks: N passed, N failed`.
