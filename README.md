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
as at 49737cf and recorded in `runs/signoff.csv`), and the top's from the
runs named in `runs/table.rst`, all on the RTL of fff1bdf, with the flow of
66ac288 (placement), 45532a7 (first clock tree and global route),
c5d69a0 (second clock tree and placement) and 42ba13b (third clock tree).
Figures that rest on the SRAMs' typical-only model or on the partition's
abstract are estimates.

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
| Top size | 30,000 cells planned (limit 1.5 times, buffers and ties aside) | 47,331 own cells after synthesis, 42,284 without buffers and ties; sign-off `size` passes | `runs/mte_synthesis.rst`, `signoff run signoff/mte.toml --only size` |
| Top outline | 52% start, 1.6:1 | core 310.608 x 193.860 um, die 314.928 x 198.180 um (62,412.4 um2) | `runs/mte_placement.rst` |
| Top placement | within about 5% of each period at SS | +1.8 ps (TNS 0), FF hold +4.6 ps, ideal clocks, at c5d69a0; -13.4 ps at 66ac288 | `runs/mte_backend.rst`, `runs/mte_placement.rst` |
| Top floorplan and scan targets | `make check-floorplan-top` | passes all 14 items (channels 11.88 um) | placed top at 66ac288 and at c5d69a0 |
| Top clock tree | skew 100 ps, insertion 600 ps | at 42ba13b: SS setup -74.0 ps (TNS -86.5 ps, two endpoints at the clk_seq divider), FF hold +4.9 ps; clk_host skew 40 ps gated and 118 ps free (latest 637.6 ps); clk_seq 26 to 33 ps after clk_host; SRAMs 21 ps and partitions 4 to 8 ps before it | `runs/mte_backend.rst`, open |
| Top routing | no overflow, routed | global route after the third tree: 5,025 overflow after 15 rounds (6,192 in the first pass), at the partitions' north edges; not detail-routed | `runs/mte_backend.rst`, open |
| Top sign-off | SIGNOFF PASS | not run: the top is not routed | open |

![placed top](runs/mte_placed.png)

## Open items

- The top has no routed database, GDS or sign-off run. Its clock tree
  stage now completes (SS setup -74.0 ps, FF hold +4.9 ps), but the free
  clk_host registers spread over 118 ps and reach 637.6 ps against the
  600 ps limit, and the clk_seq divider, clocked at the root, misses setup
  from `scan_en` and from `u_clocks/align_load_q`.
- Global routing after the third tree leaves 5,025 of overflow after 15
  rounds (the first pass left 6,192), nearly all at the partitions' north
  edges and in the gap above them, near the channel mouths and where the
  ECC SRAMs' wires reach the partitions' north-east (mirrored: north-west)
  corners. Detailed routing waits for this to clear.
- Every check of the top that needs the final database is listed in
  `signoff/pending` with its latest figure, as are the project's skew and
  flat-timing scripts (`make check-skew`, `make check-flat-timing`), which
  have run only on their bad inputs.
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
