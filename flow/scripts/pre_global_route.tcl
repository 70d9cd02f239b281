# Global route settings
# The trunk, the fishbone and the upper levels of the local trees are held to
# M6 and M7 at double width and spacing, and they meet around each tap. With
# the platform's 25% reserve on every layer, run fix ended global routing with
# 595 overflowing edges on M6 and M7 there, at 21% and 7% average use. The
# reserve on those two layers is lowered to 10%.
set_global_routing_layer_adjustment M6-M7 0.10

# Repairs after global routing, as after the tree (flow/scripts/cts_post.tcl):
# setup with a 40 ps margin, from the 39 ps that routing and extraction took
# from the worst clock gate enable path on run release, then hold on its own
# with the flow's 20 ps as the setup slack that it may not take. The stage
# script calls the helper once, without arguments, for both.
if {[info commands ::repair_timing_helper] ne "" && [info commands ::pdma_stage_repair_timing] eq ""} {
  rename ::repair_timing_helper ::pdma_stage_repair_timing
  proc ::repair_timing_helper {args} {
    if {[llength $args]} {
      return [::pdma_stage_repair_timing {*}$args]
    }
    set ::env(SETUP_SLACK_MARGIN) 40
    ::pdma_stage_repair_timing -setup
    set ::env(SETUP_SLACK_MARGIN) 20
    ::pdma_stage_repair_timing -hold
  }
}
