# planted fault: the netlist's first AND2x2 of regular Vt becomes an OR2x2, which the equivalence proof must refuse
0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /
