/^ SDFH[[:alnum:]]*_ASAP7_75t_[[:alnum:]]* \\u_drain\.shadow\[706\]_reg /{
:pins
/\.SI([^)]*));/!{
N
b pins
}
s/\.QN(\([^)]*\))\(.*\)\.SI(\([^)]*\)));/.QN()\2.SI(\3));\n assign \1 = \3;/
}
