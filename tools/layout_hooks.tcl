# Options that the router has beyond OpenROAD's, by step of the flow.
proc tool_options {step} {
  switch $step {
    clock_tree {
      # The tree builder spends skew on timing unless it is bounded.
      return {-max_skew 20}
    }
    default {
      return {}
    }
  }
}

# Steps of the router's own, run after the flow's step of that name.
proc tool_step {step} {
  switch $step {
    detail_route {
      check_wiring
    }
  }
}
