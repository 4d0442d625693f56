# Remap bank pin plan

# Put every signal pin on the south edge
set pin_plan {bottom:* *}
