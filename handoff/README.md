# Hand-off views

The files in this folder are the views of release 1.2, the mainline layout with the register
group clock gates and the outline derived again (307.098 x 220.590 um). `make handoff` generates
them in `build/flow/handoff` and `make handoff-commit` copies them here. Do not edit them. Whenever
the layout is built again, copy and commit the views with the layout they come from. Sign-off with
`signoff/capture_aligner.toml` compares them with the ones just built (the `rebuilt` check).

Every pin moved along its edge with the new outline and kept its edge, layer and order; the pin
tables in `doc/pins` give the new offsets. The views of releases 1.0 and 1.1 are in git at their
release commits (ed9327c and 877506b), and `make release-1.0` and `make release-1.1` build them
again with their own sign-off.

| File | Contents |
|---|---|
| `capture_aligner.lef` | Abstract of the block: signal pins on M4 and M5 at the die edges, M1 to M7 obstructed over the die, and the VDD and VSS straps on M8 and M9 as pins |
| `capture_aligner.MODE.CORNER.lib` | Timing view of the block in mode `func_a`, `func_b` or `shift` at the SS or FF corner, from the routed layout with extracted parasitics |

These views come from back-end run 33. Each timing view is written in a session of its own,
with one mode and one corner loaded, since with two corners loaded the fast view took the slow
corner's clock-to-output delays. The timing views were written with the constraints of their
mode as the block is timed after the tree, without the driving cells of the inputs. Clock uncertainty is not in them. Their
setup and hold arcs include the block's on-chip variation derates, and their delay arcs do not,
since the top derates those as it derates a cell. The header of each view says whether any port
arc reaches a line bank or a store bank, whose Liberty view is typical-only. `axi_clk_out` has no
arc in the functional modes. The hand-off notes in the integration document describe their use.

`make handoff` also writes the views that are not committed to `build/flow/handoff/`: the merged
GDS, the routed database, the routed netlist with and without physical cells, the SPEF at each
corner, the constraints of each mode beside copies of their sources, and the report of the
switching simulation on the final netlist.
