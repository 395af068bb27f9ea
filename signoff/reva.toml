# Revision A of level mrb
design = "design.json"
