# setup margin of the repair on the nets that the ECO touched, in ps
# With the flow's 5 ps the new bank select met func_a by 31 ps after routing, where the
# release's worst path has 90 ps in the same report. The repair may size only the new
# cells and buffer only the touched nets, so a margin near the release's keeps the change
# off the top of the slack report.
set eco_setup_margin 60
