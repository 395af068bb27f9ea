# Timing repair of the ECO stages with laypnr, within the cell budget

# Repair setup in small steps, each a trial that is taken back if it passes the budget
# A single repair_timing call resized over 3,000 cells of ECO a, and buffering took over 4,000, so
# each step sizes alone and -few_cells keeps it to a few timed changes.
# MRB_ECO_HOLD_RESERVE cells stay for hold repair.
set budget [expr {$::env(MRB_ECO_BUDGET) - $::env(MRB_ECO_HOLD_RESERVE)}]
set setup_options $::env(MRB_ECO_SETUP_OPTIONS)
set hold_options $::env(MRB_ECO_HOLD_OPTIONS)
for {set round 1} {$round <= $::env(MRB_ECO_REPAIR_ROUNDS)} {incr round} {
  set before [sta::worst_slack_cmd max]
  if {$before >= 0} {
    break
  }
  begin_trial
  repair_timing -setup -setup_margin 0 -few_cells -sequence $::env(MRB_ECO_SETUP_MOVES) -skip_gate_cloning -skip_pin_swap -skip_remap \
    -skip_last_gasp {*}$setup_options
  lassign [count_changes] added removed resized moved
  set used [expr {[llength $added] + [llength $resized]}]
  if {$used > $budget} {
    end_trial -undo
    note "repair round $round: taken back, as it came to $used cells added or resized, over $budget"
    break
  }
  end_trial -keep
  note_slack "repair round $round, $used cells added or resized"
  if {[sta::worst_slack_cmd max] <= $before} {
    break
  }
}

# Repair hold at the fast corner, to the stage's own margin
repair_timing -hold -hold_margin $::env(MRB_ECO_HOLD_MARGIN) -skip_cell_moves {*}$hold_options
note_slack "hold repair"
