# registers behind an output port's assign
# the purge after this hook would leave such a flip-flop on the port's wire,
# so that it took the port's name. the assign's buffer is kept, ahead of the
# memory passes, whose clean-up would remove it.
yosys {setattr -set keep 1 o:* %ci1:+$buf[Y] t:$buf %i t:$*dff* %co1:+[Q] w:* %i %co1:+$buf[A] t:$buf %i %i}

# register arrays to flip-flops
# the memory passes would fold a pipeline array such as root_rest into one
# wide word and its read registers into the read ports, and the flip-flops
# would lose the RTL's element and register names
yosys proc
yosys {memory -nordff -nowiden}

# a read past the end of a short array (rot_c with a two-bit index) is left
# undriven by the mapping, so it reads zero
setundef -undriven -zero

# state machines keep the RTL's encoding
yosys {setattr -set fsm_encoding "none" w:*}

# registers stay apart
# the merge passes would fold registers with equal next states into one
# flip-flop, such as the top bits of the binary and Gray FIFO pointers, and
# the RTL's copy would be left without a partner in the netlist
yosys {setattr -set keep 1 t:$*dff*}
