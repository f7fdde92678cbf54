# CHECKS THAT END THE STAGE
# With both corners loaded the end checks name no corner and take the first, the slow one,
# which --no-guess reports as STA-1556. The stage reports each corner's slack itself.
check_run -allow STA-1556 $::env(LAYOUT_CHECKS)

# TIMING MODELS
# The views time each input of a gate on its own, as sign-off's timer does. laypnr's default
# takes two inputs of one gate that carry one signal as switching together, which read the
# select of the sample register from smp_valid up to 39 ps early and the hold arc too large.
if {[info exists ::env(VIEW_KIND)] && $::env(VIEW_KIND) eq "timing"} {
    set_joint_inputs 0
}
