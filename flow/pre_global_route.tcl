# Hold margin of the repair at global route
# Run 7's repair at global route left the worst FF hold at +4.2 ps with a 5 ps margin, and
# the flow's extraction of the routed database read -0.8 ps at the same kind of endpoint (the
# SI pin of a block-state counter behind its chain neighbour), 5.0 ps less. The repair at
# global route therefore aims at twice that difference; the repair after the tree keeps the
# 5 ps of flow/cts.mk, since its placement parasitics are further from the routed ones.
set ::env(HOLD_SLACK_MARGIN) 10
puts "global route: hold margin $::env(HOLD_SLACK_MARGIN) ps"
