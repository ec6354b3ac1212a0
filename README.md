# Feldkirch-MTE: MRDIMM traffic and read-compare engine

`mte` drives DDR5 traffic onto both subchannels of an MRDIMM through the tester
PHY and checks every returned half-burst against expected data. It runs at
1.1 GHz in ASAP7 (SS, 0.63 V, 100 C). A hardened pseudo-channel partition
`mte_pc` is placed four times under the top, which holds the DFI port, the
demux and merge, the predictor, the sequencer, the AHB-Lite registers and 20
expected-data SRAMs. `clk_rank` (550 MHz) is divided by 2 inside each
partition, `clk_seq` (275 MHz) by 4 at the top, and `hclk` (250 MHz) is
asynchronous. Both levels carry full scan.

![placed partition](runs/mte_pc_placed.png)

## Status

RTL freeze is declared at commit fff1bdf (the register copies at the top).
From there on an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The partition's figures come from its
rebuild at commit b451d42 (sign-off run of the routed partition, the same
as at 49737cf and recorded in `runs/signoff.csv`). The top's come from the
runs named in `runs/table.rst`, all on the RTL of fff1bdf: placement with
the flow of c5d69a0, the clock tree of 42ba13b, global and detailed
routing of b11d39f, the final stage of bc33131, and the sign-off run and
the own checks of c1d8359. Figures that rest on the SRAMs' typical-only
model or on the partition's abstract are estimates.

The top's first full pass is routed, streamed and run through sign-off,
which does not pass: its clock trees, hold, slew and IR drop miss, as
listed below and in `signoff/pending`.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks passed, record included | `signoff run signoff/mte_pc.toml` on b451d42 |
| Partition setup, SS, 5% OCV | 0 ps or better | +17.3 ps | same run |
| Partition hold | 0 ps or better, 8 ps uncertainty | +9.8 ps | same run |
| Partition IR drop | 0.5% | 0.17% (1.19 mV) | same run |
| Partition size | about 24,500 cells | 12,784 logic cells, 3,298 um2 of cells | same run, `runs/mte_pc_synthesis.rst` |
| Partition outline | 56% start, 1.5:1 | core 56.376 x 84.780 um, die 58.536 x 86.940 um (5,089.1 um2) | `runs/mte_pc_placement.rst` |
| Check rate | 100% | 100% | bench `test=workload` |
| Port to `dfi_rd_fail` | at most 11 cycles | 8 cycles | bench `test=workload` |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20, partition 29 of 30 and 19 of 20 | CI |
| Coverage | 90% lines and branches | passes at both levels | CI |
| Top size | 30,000 cells planned (limit 1.5 times, buffers and ties aside) | 47,331 own cells after synthesis, 42,284 without buffers and ties; sign-off `size` passes | `runs/mte_synthesis.rst`, top sign-off run |
| Top outline | 52% start, 1.6:1 | core 310.608 x 193.860 um, die 314.928 x 198.180 um (62,412.4 um2) | `runs/mte_placement.rst` |
| Top placement | within about 5% of each period at SS | +1.8 ps (TNS 0), FF hold +4.6 ps, ideal clocks, at c5d69a0 | `runs/mte_backend.rst`, `runs/mte_placement.rst` |
| Top floorplan and scan targets | `make check-floorplan-top` | placed top: all 14 items pass; routed top: 14 of 15 pass, utilization 59.4% outside the 47 to 57% band | `make check-floorplan-top` on the final database, open |
| Top routing | no overflow, routed | global route: no overflow (M4 to M7 derated 10%); detailed route: 0 violations after 9 rounds, 973,688 um of wire | `runs/mte_backend.rst` |
| Top setup, SS | 0 ps or better | -145.6 ps (371 endpoints, the clk_seq divider's scan enable worst) | top sign-off run, open |
| Top hold | 0 ps or better | -124.3 ps at SS, -142.1 ps at FF, -324.6 ps in shift mode; flat: -154.8 ps at FF, -324.5 ps in shift mode | top sign-off run, `make check-flat-timing`, open |
| Top clock trees, flat | skew 100 ps, insertion 600 ps (clk_host) and 714 ps | clk_host 263.9 ps and 785.1 ps, clk_seq 191.7 ps and 764.8 ps, clk_rank 41.6 ps and 658.6 ps; crossing skew 184.7 to 232.5 ps in the partitions | `make check-skew`, open |
| Top slew | 320 ps | 581 pins over at SS, up to 2,063 ps on the clock muxes' scan inputs | top sign-off run, open |
| Top power, IR drop | 2.5% drop | 122.6 mW (estimate: SRAMs at their stated 2 mW); drop 15.3% on VDD, 13.8% on VSS at the north row's end SRAMs | top sign-off run, open |
| Top SLVT share, channels | at most 25%, at most 12 um | 11.7%, 11.88 um | `make check-utilization` |
| Top reset, four-state | no control output unknown | passes on both final netlists | `make check-reset-x-netlist` |
| Top scan shift | every chain shifts | passes: 22 chains (6 own, 16 through the partitions), 2,027 shift cycles, no mismatch | `make check-scan-shift-top` on the final databases |
| Top sign-off | SIGNOFF PASS | not signed off: 25 of 29 checks pass; slack, clocks, electrical and ir open (23 in the run of every check, whose `mutants` and `power` were stopped from outside, and both in a run of their own); DRC clean on 128 of 640 windows, LVS clean | `signoff run signoff/mte.toml` on c1d8359, `runs/mte_backend.rst` |

![routed top](runs/mte_routed.png)

## Open items

- Top clock trees: on routed wires the trees spread twice as wide as the
  tree stage's estimates. In the first pass the free clk_host registers in
  the strip north of the SRAM row clock at up to 785 ps behind one long
  wire. The fourth tree (flow of 59fb1b6, merged at 06826cd) drives that
  strip from chains of its own and was routed too: latest clk_host register
  727.2 ps, clk_host skew 221.2 ps, clk_seq 164.4 ps, setup -50.1 ps at SS,
  hold -114.3 ps at FF with 2,243 endpoints (the flat skew script and
  sign-off's slack on that database, `runs/mte_backend.rst`). clk_host and
  clk_seq still miss their skew and insertion limits; clk_rank and hclk
  meet theirs.
- Top hold: no hold repair follows the clock tree stage on routed wires.
  In shift mode `scan_clk` reaches the hclk registers well before the
  clk_seq ones (589 against 971 ps on the worst path at SS), and paths from
  hclk registers into the later trees miss hold by up to 324.6 ps; the hclk
  tree needs padding to the others.
- The clk_seq divider clocks from the root, and its scan enable (-145.6 ps)
  and data from `u_clocks/phase[1]` miss setup. The fourth tree gives its
  scan enable a chain from the port.
- `scan_clk` and `scan_mode` reach the clock muxes at the south edge's
  centre from the west edge without a buffer (slew up to 2,063 ps), and
  `scan_clk` and `scan_out[3]` have no port buffer.
- IR drop: 15.3% against 2.5%, worst at the end SRAMs of the north row.
  Each net is fed at 12 single points, one a bump, between x 49 and 267 um
  and y 31 and 167 um (`signoff/mte_power.toml`), so the north row's end
  SRAMs lie 41 um (VDD) and 61 um (VSS) from the nearest. The bump pattern,
  the feed points under each pad and the SRAM row's grid need a plan of
  their own.
- Utilization on the final databases: 69.0% in the partition and 59.4% at
  the top, over the bands that `check_floorplan.tcl` allows around the
  starting 56% and 52%; the clock trees and repair added the difference.
  `make check-floorplan-pc` and `make check-floorplan-top` on the final
  databases therefore miss that item, and pass the others.
- One mutant survives at the top, a clock-gate test pin that only power
  sees. At the partition two survive: the divider bypass select, which only
  scan mode uses, and the PRBS valid reset value, which no port shows.

## Using the repository

You need the tools of the `chip` machine: OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, and the `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` from it counts as signed off. `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: what CI runs (sign-off of RTL, bench, coverage and mutants on both levels, the partition flow through global placement, the early sign-off, the floorplan check, the bench) |
| `make bench` | every run of the testbench, ending with `N passed, N failed` |
| `make model` | the Murphi model of the reorder window (outside CI) |
| `make pc-place`, `make top-place` | each level through placement |
| `make top-cts`, `make top-route`, `make top-final` | the top's clock tree, routing, and GDS with reports |
| `make top-routed-picture` | `runs/mte_routed.png` from the final DEF |
| `make pc-final` | the partition to GDS and abstract views |
| `make checks` | the project's own checks (floorplan, utilization, reset X, scan shift, skew, flat timing) |
| `make check-cases` | each own check on its bad input, where it must fail |
| `make signoff` | every level to GDS, then `signoff run` on each and the own checks |

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before the first run.

## Documents

The specification is in `doc/` (reStructuredText): `specification.rst`,
`interface.rst` (ports, registers and cycle rules), `integration.rst`,
`design_review.rst` and `reorder_model.rst`. Run records are in `runs/`, with
their table in `runs/table.rst`.
