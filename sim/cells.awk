# every flop output changes 0.1 ns after its clock edge, because with zero delay a flop behind clock
# buffers or a clock gate sees its edge some delta cycles late and takes data written at the same
# edge (the routed partition's scan chains lost bits so with the kit's models as they are)
/^module / { flop = 0 }
/ihp_dff/ { flop = 1 }
flop && /^[ \t]*buf \(Q/ { sub(/buf \(/, "buf #(0.1) (") }
{ print }
