# CLPC: closed-loop transmit power calibrator

CLPC sets the transmit power of an LTE radio once per 0.5 ms slot. It
captures 1,024 feedback samples from the feedback receiver's ADC and the
matching reference samples from the transmit DFE, finds the loop delay with a
256-lag correlator of 20 lanes, refines it to 1/64 sample, and forms a
least-squares estimate of the loop gain. The new digital gain word and RF
gain step go to the DFE at the next slot boundary. The block is one flat
level, `clpc`, in sky130hd: about 37,000 standard cells from synthesis and
eight 512 x 32 SRAMs on an L-shaped floorplan, with four clock domains and
three modes (func, shift and capture).

**The block is not signed off.** The latest whole sign-off ended in SIGNOFF
FAIL on antenna and clocks, with mutants open. Those items and the misses of
our own checks now stand in `signoff/pending`, each with its figure and
cause.

![routed layout](runs/layout.png)

## Targets and results

Figures are from the whole sign-off of the flow at commit df01b45, with the
RTL of commit 902c14d, and from our own checks on that layout (run record
"Second whole sign-off, from a clean build" in runs/).

| target | limit | result | met |
|---|---|---|---|
| clk_core at ss (1.60 V, 100 C), 5% OCV, 0.37 ns uncertainty | 81.92 MHz, setup slack >= 0 | +0.796 ns in func (tt +2.114, ff +2.214) | yes |
| hold at ss, tt and ff in func, shift and capture | slack >= 0 with 50 ps uncertainty | worst +0.077 ns (func, ff) | yes |
| hold-fix cells | under 8% of standard-cell area | 937 cells, 7,716 um^2, 1.49% | yes |
| skew in each domain | 0.6 ns | 0.402 ns (clk_core, ss) | yes |
| insertion delay, clk_core and clk_dfe | 3.5 ns | clk_core 4.106 ns at ss (SRAM clock pins 4.069), clk_dfe 3.473 | no |
| insertion delay, clk_fb | 3.0 ns | 1.306 ns at ss | yes |
| clk_core to clk_dfe match at the crossing flops | 0.4 ns | 0.426 ns at ss (means 0.353 apart), 0.240 at tt | no |
| port registers within the sign-off command's window | 1.2 ns in the test modes | 2.423 ns at ss in shift and capture | no |
| scan chains | eight, within 5% of their mean | eight of 906 and 907 (0.06%), shift simulation passes | yes |
| utilization over the L | 45% at the start | 46.2% routed | yes |
| signals on met1 to met4, power on met4 and met5 | as limited | as limited | yes |
| static IR drop per rail, 6 mW in each SRAM | 3% | 0.06% (fed over whole met5 straps, so optimistic) | yes |
| router DRC, KLayout DRC, LVS | 0, 0, clean | 0, 0, clean | yes |
| antenna | none | 4 nets on met4, 1 to 4% over their ratio | no |
| update latency, strobe to shadow write | at most one slot (40,960 cycles) | 39,689 cycles at the largest offset | yes |
| new gain at the DFE pins after the strobe | within 4 clk_dfe cycles | on the 2nd clk_dfe edge, in every bench run | yes |
| lag search | 256 lags within the slot | 13,586 cycles (166 us) at 20 lanes | yes |
| size | about 38,000 cells | 37,085 from synthesis, 50,175 placed with repair and clock buffers | yes |
| bench, coverage, mutants | every run, 90% lines and branches, 85% of mutants | 10 runs pass, 99.6% and 99.3%, mutants 25 of 30 (83%) | no |

## State

The RTL is frozen at commit 902c14d. From there on an RTL change needs a
reason from a report, a review or a failing test, and coverage of 90% of
lines and branches is held in CI. The outline that 45% gives on the frozen
netlist is in the specification, section "Floorplan".

Open, each with its figure and cause in `signoff/pending` (the sign-off
command's items and our own checks' keys) and in the run records:

- four antenna nets on met4 that the router's own check passes;
- port registers 2.4 ns from the mean in the test modes, because the clk_fb
  and clk_host trees are much shorter than clk_core's;
- clk_core insertion 4.1 ns against 3.5, and the core-DFE match 0.426 ns
  against 0.4 at ss;
- mutants 25 of 30 against 26, with survivors that the pins can't show.

Not checked: the static IR drop with the supply fed only at the strap ends
on the outline, and timing at the SRAM pins on anything but the typical
SRAM view (every figure there is an estimate). Functional ECOs, the release
run and density rules have not been run.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification (with floorplan and clocking), interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file, top `clpc` |
| model/ | bit-accurate reference model (Python) and its checks |
| tb/ | self-checking top-level testbench |
| tests/ | our own checks' benches and tests; tests/cases/ holds the directed measurement cases and their generator |
| constraints/ | SDC of each mode |
| flow/ | layout scripts, one per stage, and their settings |
| scripts/ | our own checks and the CI script |
| tools/ | everything tied to the particular synthesis, layout, simulation and equivalence tools, and which tool runs each step |
| signoff/ | sign-off configuration, the locked limits and the open items |
| runs/ | run table, run records and the layout picture |

## Use

The flow needs the sky130 kit (`PDK_ROOT`), OpenROAD, Yosys, Verilator,
KLayout, Python 3 with numpy and pytest, and the sign-off command `signoff`,
which the project needs but does not contain. The tool notes in tools/ name the
synthesis, place-and-route, simulation and equivalence tools and their
versions.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, the case files' check, the sign-off function group (lock, design, bench, coverage, mutants), the testbench with its bound rules, the flow through placement and scan stitching with the floorplan and scan chain checks, the equivalence proof and the early sign-off; about 12 minutes |
| `make rules` | the testbench with the rules of tb/clpc_rules.sv bound into the units, which the sign-off's bench can't hold; about 25 s |
| `make report` | synthesis through placement, with reports |
| `make gds views` | the routed layout, the GDS and the hand-off views in build/clpc/views |
| `make layout-checks` | our own checks of the routed layout: scan shift simulation, four-state reset check, clock trees, hold table |
| `make signoff` | every result from a clean checkout to GDS, then the whole sign-off and our own checks; about an hour |
| `make image IMAGE_RESOLUTION=6` | the pictures of the placed and routed layouts (runs/layout.png is the routed one) |

`build/` holds every result and is never committed.
