# Repair options of laypnr beyond OpenROAD's

# Setup repair after the tree changes the cells of failing paths alone,
# each change timed, instead of sizing every cell for slack and area
set repair_failing_paths {-few_cells}

# Hold repair pads the ends under the hold margin alone, and keeps nothing
# in hand at ends that already meet it
set hold_missed_only {-hold_missed_only}
