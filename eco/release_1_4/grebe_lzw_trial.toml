# A metal-only change set on the top's release layout, judged by sign-off: the whole top's configuration,
# and [frozen] with the release layout as its start. Run with -D layout=build/top/eco/NAME and --only,
# as make eco-trial-timing does; the release itself is signed off by grebe_lzw.toml.
include = "signoff/grebe_lzw.toml"

[frozen]
start = "build/top/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change set may alter metal and via shapes and the connections they make, and nothing else"
