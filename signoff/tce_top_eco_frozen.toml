[frozen]
start = "build/tce_top/finish/tce_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO changes only the spine's slot allocation on the routed release 1.0 top"
