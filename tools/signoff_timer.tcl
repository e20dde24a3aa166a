# Router timer settings that follow sign-off's timer

# Inputs of one gate on one net
# laypnr times such inputs as switching together unless told otherwise, which
# slows a gate whose inputs share a net (an AO33 with A1 and B1 on one net took
# 8.7 ps more at SS). Sign-off's OpenSTA takes each input alone.
set_joint_inputs 0
