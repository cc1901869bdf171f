# Top level of the 1.2 GHz speed grade after the change in metal alone to the confidence
# of malformed groups, on release 1.5's routed top and its spare cells
include = "signoff/pdaf_top_1200.limits.toml"

# every cell of the released top stays where it was, with its ports, pins,
# outline and clock tree; only wiring and vias change
[frozen]
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "the confidence of malformed groups is changed in metal alone, on the spare cells of the released top"
