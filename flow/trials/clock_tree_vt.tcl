# Trial: a clock tree's buffers (and, with TRIAL_GATES = 1, its clock gates)
# in another threshold voltage, by swapping masters on a database copy.
#   TRIAL_CLOCK_PORT  the clock port whose tree is swapped
#   TRIAL_VT          target suffix: SL (SLVT), L (LVT) or R (RVT)
#   TRIAL_GATES       1 to swap the clock gates too
#   TRIAL_EXCLUDE     optional glob of instance names to leave as they are
source [file join [file dirname [info script]] .. clock_tree_vt.tcl]
swap_clock_tree_vt $::env(TRIAL_CLOCK_PORT) $::env(TRIAL_VT) \
  [expr {[info exists ::env(TRIAL_GATES)] && $::env(TRIAL_GATES)}] \
  [expr {[info exists ::env(TRIAL_EXCLUDE)] ? $::env(TRIAL_EXCLUDE) : ""}]
