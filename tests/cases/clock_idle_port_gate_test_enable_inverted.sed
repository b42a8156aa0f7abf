# Test enable inverted at one gate only, port 1 of lane 0's second real bank. The gate finds itself by its instance path when the simulation starts.
/^    sky130_fd_sc_hd__sdlclkp_1 u_cell (/i\
    string mutated_gate = "u_lane[0].u_core.second_pair.u_bank_re_1.u_gate_p1";\
    string instance_path = $sformatf("%m");\
    bit mutated = 1'b0;\
\
    initial begin\
        if (instance_path.len() > mutated_gate.len())\
            mutated = instance_path.substr(instance_path.len() - mutated_gate.len() - 1, instance_path.len() - 1) == {".", mutated_gate};\
    end\

s/\.SCE  (test_enable),/.SCE  (test_enable ^ mutated),/
