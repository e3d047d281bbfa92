TOP=mbist_controller
HARNESS=bist_started/mode_rule.sv
UNEQUAL="started"
STEPS=4
