# opt_merge would fold the (* keep *) noise register into its twin, because yosys keeps
# the wire but not the flops that drive it; the flops get the attribute here
yosys proc
yosys opt_clean
yosys setattr -set keep 1 w:* a:keep %i %ci1:+\[Q\] c:* %i
