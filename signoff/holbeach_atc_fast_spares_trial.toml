# Trial metal-only round on release 2.2's routed base, not released. Release
# 2.2's configuration with the trial's layout (make signoff-fast-spares-trial
# passes -D layout=build/fast_spares/trial) and a frozen table that keeps the
# base layers: the same cells in the same places, fill included.
include = "signoff/holbeach_atc_fast_spares.toml"

[frozen]
start = "build/fast_spares/flow/results/asap7/holbeach_atc/eco/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the trial rewires spare gates and spare flops by metal and vias alone, with the function unchanged"
