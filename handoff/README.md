# Hand-off views

The files in this folder are the views of release 1.1, the layout of the ECO (`make eco`) on
release 1.0's final layout. `make eco-handoff` generates them and `make eco-handoff-commit`
copies them here. Do not edit them. Whenever the ECO layout is built again, copy and commit the
views with the layout they come from. Sign-off with `signoff/capture_aligner_eco.toml`
compares them with the ones just built in `build/eco/handoff` (the `rebuilt` check).

`release_1_0/` holds the views of release 1.0, which `make handoff` builds from its final
layout in `build/flow/handoff` and `make handoff-commit` copies there, and which sign-off with
`signoff/capture_aligner.toml` compares. The ECO moved no pin. Against release 1.0's views it
changed the setup and hold arcs of `scan_in[14]`, `axi_araddr[11]` and `axi_araddr[12]` by up
to 2.2 ps, the clock pins' capacitance (24 fewer clock sinks) and the cell area, as the
recording run's `rebuilt` check on commit 87c368a listed.

| File | Contents |
|---|---|
| `capture_aligner.lef` | Abstract of the block: signal pins on M4 and M5 at the die edges, M1 to M7 obstructed over the die, and the VDD and VSS straps on M8 and M9 as pins |
| `capture_aligner.MODE.CORNER.lib` | Timing view of the block in mode `func_a`, `func_b` or `shift` at the SS or FF corner, from the routed layout with extracted parasitics |

The timing views were written with the constraints of their mode as the block is timed after
the tree, without the driving cells of the inputs. Clock uncertainty is not in them. Their
setup and hold arcs include the block's on-chip variation derates, and their delay arcs do not,
since the top derates those as it derates a cell. The header of each view says whether any port
arc reaches a line bank or a store bank, whose Liberty view is typical-only. `axi_clk_out` has no
arc in the functional modes. The hand-off notes in the integration document describe their use.

`make eco-handoff` also writes the views that are not committed to `build/eco/handoff/`
(`make handoff` does the same for release 1.0 in `build/flow/handoff/`): the merged
GDS, the routed database, the routed netlist with and without physical cells, the SPEF at each
corner, the constraints of each mode beside copies of their sources, and the report of the
switching simulation on the final netlist.
