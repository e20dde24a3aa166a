# Router options for the layout's hold repair

# laypnr keeps slack in hand at endpoints that already meet the hold margin,
# which pads them on top of the margin. This option keeps nothing in hand there.
set hold_repair_options {-hold_missed_only}
