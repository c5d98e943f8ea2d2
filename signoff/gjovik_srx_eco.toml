include = "signoff/gjovik_srx.toml"
name = "gjovik_srx"

# The ECO stage repairs slew and load on the routed database. Against the
# routed database before it, the logic may differ only by sizes and buffers,
# and the ports, pins and outline are unchanged.
[frozen]
start = "$flow/route/gjovik_srx.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
