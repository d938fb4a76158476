# NILTAVA-DEMOD sign-off configuration of the routed layout
include = ["signoff/niltava_demod.limits.toml", "signoff/niltava_demod_common.toml"]

[files]
synth = "build/synth/niltava_demod.v"
def = "build/eco/niltava_demod.def"
gds = "build/eco/niltava_demod.gds"
