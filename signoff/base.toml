# The flow's layout of level mrb, from which each revision's ECO stages start. CI judges its
# layout and constraints under this name.
design = "design.json"
