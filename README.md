# Lewis-RVC

Lewis-RVC is the remote-line victim cache of a server node controller, one per
socket link, in ASAP7 at 1.0 GHz. Dirty lines that a local cache evicts and that
are homed on another socket are parked here, so a re-read does not cross the
link. The cache holds 1,024 lines in 128 sets of eight ways, split over four
hardened bank partitions (`rvc_bank`, two ways each, seven SRAMs each) around a
top (`lewis_rvc`) with the request router, the presence filter, the recall
engine, a 64-line writeback buffer in nine register files, and the registers.

![Routed bank partition](doc/images/rvc_bank_routed.png)

The routed bank partition (`rvc_bank`, 125 x 145 um, run `bank-trunk-name`):
seven SRAMs in five columns along the north edge, logic towards the pins on
the south edge. The whole die (125 x 735 um, four banks around the spine) is
in `doc/images/lewis_rvc_routed.png`.

**Status: not signed off.** Both levels are placed, clock-tree built and routed
at full size; the figures below say what is closed and what is open. Every
open item stands in `signoff/pending` with its figure and cause.

## Targets and results

Layout figures come from commit `3bbad87`, whose RTL has 16 recall entries
(runs `bank-trunk-name` and `top-cts-sink-slew` in `runs/runs.csv`); the RTL
at 13 entries (commit `19c7c0c` on) has not been laid out again. Bench
figures come from the RTL at 13 entries. "Sign-off" means the installed
`signoff` command, run on that layout; "flow" means the flow's own report.

| Target (requirements) | Limit | Bank (`rvc_bank`) | Top (`lewis_rvc`) | Status |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | +40.5 ps, sign-off | +59.6 ps, flow; sign-off slack passes | met |
| Hold at FF, 5 ps uncertainty | WNS >= 0 | +13.7 ps, sign-off | +19.8 ps, flow | met |
| Max transition, data | 120 ps | 44 pins over at SS, sign-off | 1,039 pins over at SS, sign-off | open |
| Max transition, clock nets | 60 ps | sign-off clock check passes | 2,976 clock pins over at SS, flow | open |
| Line rate, 1:1 workload on a full cache | >= 100 requests per 100 cycles | 100 (`lewis_rvc_tb +test=workload`) | | met |
| Read hit, request to response | <= 11 cycles | 8 (`lewis_rvc_tb +test=latency`) | | met |
| Utilization (own script) | 52% bank, 50% top | 52.7% routed, 51.8% placed | 51.2% routed, 49.0% placed | open |
| Channels between partitions | <= 12 um | 8 um (floorplan) | | met |
| SLVT share of cells (own script) | <= 25% | 8.1% | 2.3% | met |
| Hold buffers, share of cell area (own script) | <= 10% | 6.8% | 7.7% | met |
| Static IR drop (sign-off, SRAM power from the specification) | 2.0% bank, 1.0% top | 0.81% | not run | met in the bank, open at the top |
| Router DRC markers | 0 | 2 (M4 spacing at the tag SRAMs) | 0 | open |
| KLayout DRC and LVS (sign-off decks) | clean | pass | not run | open at the top |
| Placed cells, all levels | about 100,000 | 16,166 placed, 19,011 routed | 47,520 placed, 55,252 routed | 112,184 placed, 131,296 routed |
| Recall-table entries | 8 to 24 | | 13 | chosen, `runs/2026-12-20-first-synthesis.rst` |

The bank's whole sign-off run on the layout of run `bank-trunk-name`
passes every check but four: electrical (the slew above), routing (the two
markers), structure (the unstitched scan ports) and record. It measured
52.4 mW on the workload, 0.81% static drop, 40 ps of clock skew, and 100% of
lines and branches covered.

Closed: the specification, the protocol models, the full-size RTL of both
levels with both testbenches passing in every run, mutants at both levels
(bank 86.7% of all and 95% of control mutants caught; top passes both bars),
placement of both levels within 5% of the period, and a first route of both
levels to GDS.

Open, and listed in `signoff/pending`: data and clock slew at both levels,
two router markers in the bank, utilization a little over target after
routing, IR drop, scan stitching and the shift simulation, flat timing
across the levels, the four-state reset check, whole sign-off runs of both
levels (the bank's first whole run is in `runs/2026-12-20-bank-slew.rst`),
coverage (from RTL freeze on), the layout at 13 entries, and the ECO
revision. Surviving mutants (four in the bank, six in the top) are listed in
the mutant reports and still need better tests. RTL freeze is not declared.

## Documents

- `doc/plan.rst`: the specification and plan (units, pipeline, clocking,
  partitions, floorplan and budgets).
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/protocol_model.rst`: the Murphi models of the protocol and what they
  decided.
- `doc/design_review.rst`: the review findings and the tests or runs that
  cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something.
- `tools/README.rst`: which tool runs each step, and their versions.

## Building

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Verilator, Yosys, KLayout, the tools named in
`tools/README.rst`, and the installed `signoff` command, which is the
project's sign-off. Make `build/` a link to a folder outside the checkout if
you want results to survive a new checkout.

| Command | What it does |
|---|---|
| `make check` | the test command: what CI runs (see below) |
| `make bench` | every run of both testbenches in the simulator |
| `make model` | the Murphi models of the protocol (outside CI, about 5 minutes) |
| `make synth-bank place-bank views-bank final-bank` | the bank from RTL to routed DEF and GDS |
| `make synth-top place-top route-top-global final-top` | the top, with the banks as hardened blocks |
| `make pictures` | layout pictures into `doc/images/` |

`make check` runs, each step with its own log under `build/check/`:
sign-off's lock, design, bench and mutant checks at both levels; the bank's
flow through placement, which fails on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply; the equivalence proof of
that placed netlist against the RTL; `signoff run --early` at both levels; and
the floorplan check, together with its planted failing case; and the planted
failing case of the share check (`scripts/check_shares.tcl`, which measures
the SLVT share, the hold-buffer share and utilization of a routed level with
`make check-shares-bank` and `make check-shares-top`). It ends with the
line `checks: N passed, N failed`.
