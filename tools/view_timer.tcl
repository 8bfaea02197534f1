# ============================================================================
# view_timer.tcl    Timer setting of the router for the written timing views
# ============================================================================

# laypnr times the inputs of a gate that it takes to carry one signal as
# switching together and adds a delay and a slew to each such arc. The
# sign-off timer has no such term, so a view written with it is pessimistic
# wherever a port reaches several inputs of one gate (up to 5.8 ps on a
# setup arc of the top and 12.4 ps on a hold arc of the tile at SS). The
# top's views of release 2.0 are written with the term off, so that the
# level above reads the arcs that the sign-off timer measures.
if {[info commands set_joint_inputs] eq ""} {
    puts "FAIL: set_joint_inputs is not a command of this router"
    exit 1
}
set_joint_inputs 0
puts "view timer: joint inputs off"
