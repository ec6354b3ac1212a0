# Feldkirch-MTE: MRDIMM traffic and read-compare engine

`mte` drives DDR5 traffic onto both subchannels of an MRDIMM through the tester
PHY and checks every returned half-burst against expected data. It runs at
1.1 GHz in ASAP7 (SS, 0.63 V, 100 C). A hardened pseudo-channel partition
`mte_pc` is placed four times under the top, which holds the DFI port, the
demux and merge, the predictor, the sequencer, the AHB-Lite registers and 20
expected-data SRAMs. `clk_rank` (550 MHz) is divided by 2 inside each
partition, `clk_seq` (275 MHz) by 4 at the top, and `hclk` (250 MHz) is
asynchronous. Both levels carry full scan.

![routed top](runs/mte_routed.png)

## Status

**The partition is signed off; the top is not.**

- `mte_pc`: SIGNOFF PASS, 27 checks, from `signoff run
  signoff/mte_pc.toml --record` on its final database at a7566e2 (the same
  figures as at b451d42, byte for byte in `runs/signoff.csv`). Its views
  are released in `views/mte_pc` (686fc6e) and the top is built on them.
- `mte`: the last full sign-off run is the fifth pass's (final database of
  7c4d7ce): SIGNOFF FAIL with 24 checks passing, DRC, LVS and IR drop
  among them. The latest routed top is the tenth pass (flow of 87d5518,
  with the partition clock offset), whose partial sign-off (`parasitics`,
  `slack`, `clocks`, `electrical`) passes `parasitics` and leaves setup,
  hold, slew and one clock pin's slew open; the ninth pass B (flow of
  a7566e2) passed `clocks` too. The first complete ECO chain (25c2f10, run
  on the ninth pass B) is recorded in `runs/mte_backend.rst`; it does not
  close the top. The picture above is the tenth pass's final database.

RTL freeze is at fff1bdf. Figures that rest on the SRAMs' typical-only
model or on the partition's abstract are estimates. `signoff/pending`
lists every open sign-off item with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks passed, record included | `signoff run signoff/mte_pc.toml` at a7566e2 |
| Partition setup and hold, 5% OCV | 0 ps or better | +17.3 ps setup at SS, +9.8 ps hold (shift at FF) | same run |
| Partition IR drop | 0.5% | 0.17% (1.19 mV) | same run |
| Partition size | about 24,500 cells | 12,784 logic cells, 3,298 um2 of cells (`runs/mte_pc_synthesis.rst` has the unit-by-unit count) | same run |
| Check rate, port to `dfi_rd_fail` | 100%, at most 11 cycles | 100%, 8 cycles | bench `test=workload` |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20, partition 30 of 30 and 20 of 20 | `signoff run --only mutants` at 9211832 |
| Top size | about 15,000 own cells (limit 30,000 by 1.5, buffers and ties aside) | 47,331 own cells after synthesis, 42,284 without buffers and ties (`runs/mte_synthesis.rst` has the unit-by-unit count); 68,897 routed (tenth pass) | fifth pass sign-off, `size` passes |
| Top outline | 52% start, 1.6:1 | die 314.928 x 198.180 um (62,412.4 um2); 56.2% placed, 60.0% routed (figure) | `make check-utilization`, fifth pass |
| Top routing | no overflow, routed | tenth pass: overflow 2,218 at the end of global routing, 8 markers after detailed routing (ninth pass B: 1,963 and 13) | `runs/mte_backend.rst` |
| Top setup, SS | 0 ps or better | -330.2 ps, 832 endpoints (tenth pass); -418.4 ps, 279 endpoints (ninth pass B) | partial sign-offs of the tenth pass (87d5518) and pass B (a7566e2) |
| Top hold | 0 ps or better | tenth pass: -21.7 ps at FF (52 endpoints), shift mode -48.9 ps at SS, -37.6 ps at FF (259); ninth pass B: -17.0 ps, shift -64.8 ps at FF | partial sign-offs |
| Top clock trees, flat | skew 100 ps, insertion 600 ps (clk_host), 714 ps | fifth pass: clk_host skew 223.6 ps and insertion 803.2 ps at SS; clk_seq 97.1 ps and 738.2 ps; clk_rank 47.2 ps and 677.8 ps; crossing skew 131.4 to 241.1 ps at SS | `make check-skew` on 7c4d7ce |
| Top port registers, clock slew | 45.5 ps, 60 ps at TT | tenth pass: port skew passes, one clock pin at 66.5 ps at TT; **ninth pass B: all 16 clock items pass** | partial sign-offs |
| Top slew | 320 ps | tenth pass: 699 pins over at SS, worst 1,131 ps on a scan enable leaf (ninth pass B: 778, 757.6 ps) | partial sign-offs |
| Top power, IR drop | 2.5% drop | 123.6 mW (estimate: SRAMs at their view and the stated 2 mW); **0.65% VDD, 0.84% VSS**, passes | fifth pass sign-off `power`, `ir` |
| Top SLVT share, channels | at most 25%, at most 12 um | 12.1%, 11.88 um | `make check-utilization`, fifth pass |
| Top scan shift | every chain shifts | 22 chains, no mismatch | `make check-scan-shift-top`, fifth pass |
| Top flat timing | 0 ps or better | func setup -155.6 ps at SS; hold -94.9 ps (func) and -100.2 ps (shift) at FF | `make check-flat-timing`, fifth pass |
| Top reset, four-state | no control output unknown | passes on both final netlists | `make check-reset-x-netlist`, fifth pass |
| Top sign-off | SIGNOFF PASS | not signed off | fifth pass: `signoff run signoff/mte.toml` |

## Open items

Each has its history in `runs/mte_backend.rst`.

- Top setup at SS: -330.2 ps on the tenth pass (832 endpoints; -145.8 ps
  on its global route) and -418.4 ps on the ninth pass B. The worst paths
  run through the full channel between the partition row and the SRAM row
  (SRAM write data, the register read data `preg_rdata`) on detoured wires
  and carry hold buffers that the tree stage's FF repair put there: on the
  ninth pass B the links' response registers were clocked 114.6 ps before
  `preg_rdata` at FF at that stage. A setup guard for that repair was
  tried and not adopted (its trial's global route overflowed where the
  pass's did not).
- Congestion in that channel (y of 142 to 146 um): the global route ends
  with an overflow of about 2,000 there, detailed routing detours its
  nets, and the ECO's legalizer moved 59 cells out of it by over 30 um.
- Timing ECO (`make top-eco`, not part of `make top-final`): four repair
  rounds and one detailed route. On the ninth pass B it took hold to
  -5.2 ps in both modes but setup at SS to -2,985.9 ps, because of those
  moved cells; it needs room in the channel and a bound on its
  legalization first.
- Top hold: -21.7 ps at FF and -48.9 ps in shift mode (tenth pass). The
  partition clock offset (10d636a) took the route stage's FF hold before
  repair from -43.0 to -7.1 ps and cost setup at SS out of the
  partitions (275 endpoints against 23 at the end of the route stage).
- Top clock trees (`make check-skew`): clk_host insertion 650 to 745 ps at
  SS against 600 ps, since the partitions' own insertion (426 ps) sets the
  top registers' padding; a lower partition insertion needs a partition
  rebuild.
- Top slew: 699 pins over 320 ps at SS (tenth pass), SRAM input wire
  buffers and scan enable leaves; one clock pin at 66.5 ps at TT.
- Run time: a full top pass is about four hours on this machine, and each
  detailed route at the top (about 34 GB) runs alone.
- One mutant survives at the top, and no port can show it: it holds the
  test enable of pseudo-channel 1's write-buffer clock gate high, so the
  buffer reloads on every edge from the partition's PRBS output register,
  which changes only when `wr_valid` loads the buffer anyway.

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
| `make pc-final` | the partition to GDS and abstract views |
| `make pc-release-views` | copy the partition's abstract views to `views/mte_pc`, which the top is built against (`make check-partition-views` compares them) |
| `make top-cts`, `make top-route`, `make top-final` | the top's clock tree, routing, and GDS with reports |
| `make top-grt-skew` | the flat skew check on the global route's parasitics, before detailed routing |
| `make top-eco` | the timing ECO on the routed top: five repair rounds, one global and one detailed route; `top-final` reads its database |
| `make top-routed-picture` | `runs/mte_routed.png` from the final DEF |
| `make checks` | the project's own checks (floorplan, utilization, reset X, scan shift, skew, flat timing) |
| `make check-cases` | each own check on its bad input, where it must fail |
| `make views`, `make reports` | the hand-off views and the timing and skew reports of both levels (`doc/views.rst`) |
| `make signoff` | every level to GDS, `signoff run` on each, the own checks, views and reports |

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before the first run.

## Documents

The specification is in `doc/` (reStructuredText): `specification.rst`,
`interface.rst` (ports, registers and cycle rules), `integration.rst` (for
the chip's integrator), `views.rst` (the hand-off views), `design_review.rst`
and `reorder_model.rst`. Run records are in `runs/`, with their table in
`runs/table.rst`; the history of the top's passes is in
`runs/mte_backend.rst`.
