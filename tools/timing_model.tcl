# Each input of a gate is timed alone, as sign-off times it. By default the router takes two inputs that carry
# one signal (a bit and its inverse) as switching together and shortens the early edge, by 69 ps at the slow
# corner on one gate behind apb_paddr[4], so the model's hold arc came out tighter than sign-off's.
set_joint_inputs 0
