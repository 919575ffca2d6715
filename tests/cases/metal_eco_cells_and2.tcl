cells {{_04_ sg13g2_and2_1 {A in_0 B in_1 X out_0}}}
assigns {{out_1 in_1} {out_2 in_5}}
ports {{in_0 input} {in_1 input} {in_5 input} {out_0 output} {out_1 output} {out_2 output}}
