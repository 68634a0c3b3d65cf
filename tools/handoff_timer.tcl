# ============================================================================
# handoff_timer.tcl : laypnr timer settings for the timing models
# ============================================================================

# Inputs of one gate that carry one signal are timed one at a time, as the
# sign-off timer does. laypnr's default takes them as switching together,
# which shortened early paths through such gates by up to 31 ps and made the
# models ask 37.2 ps more hold margin of s_axis_tvalid than the layout needs.
set_joint_inputs 0
