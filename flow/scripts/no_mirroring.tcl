# detailed placement without the mirroring step
# optimize_mirroring visits the flops in an order that follows the process's heap, so the checkout path, the
# thread count or one more environment variable flipped three flops of the top and every later result with
# them (trial t24). The stage's script calls it unconditionally, so the command is replaced for this stage.
proc ::optimize_mirroring {args} {
  utl::info FLW 901 "optimize_mirroring left out"
}
