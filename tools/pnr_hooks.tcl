# timing and repairs foretell sign-off from placement on
proc hook_before_place {} {
  set_signoff_aim -placed
}

# behind the tree, repairs time ports as the sign-off command does, from the clocks' source pins
proc hook_after_tree {} {
  set_signoff_aim -off
}

# the tree builder's own leaf slew aim, where a part sets clock_leaf_slew
proc hook_tree_options {} {
  if {$::clock_leaf_slew eq ""} {
    return {}
  }
  return [list -max_slew $::clock_leaf_slew]
}
