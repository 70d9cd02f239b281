# Global route settings
# The trunk, the fishbone and the upper levels of the local trees are held to
# M6 and M7 at double width and spacing, and they meet around each tap. With
# the platform's 25% reserve on every layer, run fix ended global routing with
# 595 overflowing edges on M6 and M7 there, at 21% and 7% average use. The
# reserve on those two layers is lowered to 10%.
set_global_routing_layer_adjustment M6-M7 0.10

# Setup margin of the repairs after global routing, as after the tree
# (flow/scripts/cts_post.tcl): 40 ps, from the 39 ps that routing and
# extraction took from the worst clock gate enable path on run release.
set ::env(SETUP_SLACK_MARGIN) 40
