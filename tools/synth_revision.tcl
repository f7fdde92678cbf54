# REVISION TIE PAIRS
# Both cells of every pair stay, the open one included, and the bit nets keep their names, so
# that a later release can move a bit to the other tie by metal alone.
set revision [get_cells -quiet u_regs.u_revision]
if {![llength $revision]} {
    error "the revision wrapper u_regs.u_revision is not in the design"
}
set_dont_touch $revision
