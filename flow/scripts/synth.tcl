yosys -import

# Name each flip-flop after the bit it drives, ahead of the flip-flop mapping, so that
# equivalence finds the registers by name. The stock script's later import keeps this proc.
proc dfflibmap {args} {
  splitnets
  yosys rename -wire t:*DFF*
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
