# Timer settings of the flat check (laypnr)
# laypnr times the inputs of a gate that carry one signal as switching
# together (set_joint_inputs 1, its default). With both levels linked it did
# so inside the tiles, where sign-off's timer and laypnr on the tile alone do
# not: on release 2.0's tile cycle R2 to R3 it added 50.4 ps over seven full
# adder, XNOR and AO221 stages (+6.3 ps flat against +56.7 ps on the same
# parasitics read gate by gate). The flat check reads gates as sign-off does.
set_joint_inputs 0
