FAx1_ASAP7_75t_L
FAx1_ASAP7_75t_R
XNOR2xp5_ASAP7_75t_R
XOR2xp5_ASAP7_75t_R
