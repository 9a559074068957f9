# Lewis-RVC

Lewis-RVC is the remote-line victim cache of a server node controller, one per
socket link, in ASAP7 at 1.0 GHz. Dirty lines that a local cache evicts and that
are homed on another socket are parked here, so a re-read does not cross the
link. The cache holds 1,024 lines in 128 sets of eight ways, split over four
hardened bank partitions (`rvc_bank`, two ways each, seven SRAMs each) around a
top (`lewis_rvc`) with the request router, the presence filter, the recall
engine, a writeback buffer in nine register files, and the registers.

![Routed bank partition](doc/images/rvc_bank_routed.png)

The routed bank partition (`rvc_bank`, 125 x 147 um, run `bank-final`): seven
SRAMs in five columns along the north edge, logic towards the pins on the south
edge. The whole die (125 x 748 um, four banks around the spine, run
`top-final`) is in `doc/images/lewis_rvc_routed.png`.

**Status.** The bank partition is signed off: its whole run of the installed
`signoff` command ends in `SIGNOFF PASS`. The top is routed to GDS at full size
and is not signed off. Its open items are the slew of the far banks' buses
across the near banks, clock slew on the nets that cross a bank, and the static
IR drop at the register files and bank pins. Every open item stands in
`signoff/pending` with its figure and cause. The ECO revision is not started.

**RTL freeze.** The RTL is frozen at commit `b069f2c`. Later RTL changes need a
reason from a report, a review or a failing test, named in their commit.

## Targets and results

Figures come from commit `5896557` and the runs named in `runs/runs.csv`:
`bank-final` for the bank and `top-final` for the top. "Sign-off" means the
installed `signoff` command, "flow" the flow's own report, and "own" one of the
project's scripts (`make own-checks`).

| Target (requirements) | Limit | Bank (`rvc_bank`) | Top (`lewis_rvc`) | Status |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | +51.9 ps, sign-off | +101.6 ps, sign-off (banks timed by their views) | met |
| Hold at FF, 5 ps uncertainty | WNS >= 0 | +12.8 ps, sign-off | +9.2 ps, sign-off | met |
| Flat timing across both levels (own) | WNS >= 0 | | setup +29.3 ps at SS, hold +11.6 ps at FF, both modes | met |
| Max transition, data | 120 ps | 0 pins over, sign-off | 1,229 pins over at SS, sign-off | open at the top |
| Max transition, clock nets | 60 ps | passes, sign-off (worst 33 ps) | 24 clock pins over at SS, flow on sign-off's extraction; sign-off's clock check does not finish | open at the top |
| Line rate, 1:1 workload on a full cache | >= 100 requests per 100 cycles | 100 (`lewis_rvc_tb +test=workload`) | | met |
| Read hit, request to response | <= 11 cycles | 8 (`lewis_rvc_tb +test=latency`) | | met |
| Utilization (own) | 52% bank, 50% top | 51.9% | 48.7% of the core the banks leave | met |
| Channels between partitions | <= 12 um | 8 um | | met |
| SLVT share of cells (own) | <= 25% | 6.1% | 6.0% | met |
| Hold buffers, share of cell area (own) | <= 10% | 7.4% | 3.9% | met |
| Static IR drop (SRAM power from the specification) | 2.0% bank, 1.0% top | 0.33%, sign-off | 6.56% VDD, 6.84% VSS, sign-off | open at the top |
| Router DRC markers | 0 | 0 | 0 | met |
| DRC and LVS (sign-off decks) | clean | pass | pass | met |
| Placed cells, all levels | about 100,000 | 18,957 | 55,276 | 131,104 with four banks |
| Recall-table entries | 13 to 24 | | 13 | chosen, record "First synthesis" |
| Coverage, lines and branches | >= 90% | 100%, 100% | 99.7%, 99.3% | met |
| Mutants caught, all and control | sign-off's bars | 96.7%, 85.0% | met |

Clock insertion delay and skew (own flat timing of `top-final` with `bank-final`,
from the clock port):

| Sinks | SS mean | SS skew | FF mean | FF skew |
|---|---|---|---|---|
| Top flops | 694.2 ps | 37.6 ps | 414.7 ps | 17.4 ps |
| Bank flops, each bank | 671.8 to 733.7 ps | 26.2 ps | 403.9 to 466.8 ps | 19.0 ps |
| Bank flops minus top flops (bound 62 ps at SS, 26 ps at FF) | -22.5 to +39.5 ps | | -10.8 to +52.1 ps | |

The inter-level skew check passes at SS and fails at FF for `u_bank0`, whose
flops are reached 52.1 ps after the top's against a bound of 26 ps. Hold across
the boundary is met in flat timing. The bank alone has 220 ps of insertion delay
and 26 ps of skew at SS (sign-off).

Sign-off runs. The bank's whole run (`build/signoff/rvc_bank`, run
`bank-final`) ends in `SIGNOFF PASS` with 27 checks passed (record "Bank:
whole sign-off passes"). The top's run (run `top-final`, record "Top: first
sign-off of the 13-entry top") passes every check that finished but
electrical and ir. Its clock, SDC, constrained and exception checks share a
search that walks every port one at a time, and on this top of 2,158
ports it would take about four hours. These four stand in `signoff/pending` under
a `tool:` reason, and the flow's clock report on sign-off's extraction and the
early sign-off in CI stand in for them. DRC, LVS, equivalence, the RTL
comparison, crossings, gate-level simulation and the levels check pass at the
top.

What is closed: the specification with the second review's six cases, the
protocol models, the full-size RTL (frozen) with both testbenches passing every
run, full scan at both levels (chains stitched by location, balanced within
0.1%, checked by a chain walk and a shift simulation of the routed netlists),
the bank's whole sign-off, both levels routed to GDS, and the hand-off views.

What is open (all in `signoff/pending`):

- Signal slew at the top. The far banks' buses, about 1,100 nets across each
  near bank, cross it on M7 for about 145 um, where no repeater can stand. On
  the extraction that sign-off uses they read up to about 219 ps against 120 ps.
  Spacing rules on those nets did not route. Closing this needs fewer nets across
  the near banks (a narrower far-bank interface or a path beside the banks), a
  change of the architecture. See the records "Top: slew over the banks and the
  clock leaves" and "Top: hold cells, utilization and skew between the levels".
- Clock slew on the five clock nets that cross a bank, and on the leaves behind
  one clock gate. Sign-off's clock check did not finish on this top (a `tool:`
  row), so the flow's clock report on sign-off's extraction stands in.
- Static IR drop at the top: 6.6% on VDD and 6.8% on VSS against 1.0%, at the
  register files and the banks' pin straps (record "Top: supply drop at the
  banks").
- Inter-level skew at FF for `u_bank0` (above).
- The ECO revision (hold uncertainty 10 ps, max transition 90 ps).

Surviving mutants: one in the bank and four in the top, each argued in the
plan's verification section to be invisible at the ports. The testbench relies
on a few points that the interface document settles, listed in its report
notes.

## Documents

- `doc/plan.rst`: the specification and plan (units, pipeline, clocking,
  partitions, floorplan, budgets, scan chains and verification).
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/protocol_model.rst`: the Murphi models of the protocol and what they
  decided.
- `doc/design_review.rst`: the review findings (R1 to R17) and the tests or runs
  that cover them.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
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
| `make` | both levels from RTL to GDS, and the hand-off views (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC) under `build/handoff/` |
| `make signoff` | `make`, then the whole sign-off of the bank and of the top, one at a time, then `make own-checks` (the top's run does not end while its per-port search runs, see above) |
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
