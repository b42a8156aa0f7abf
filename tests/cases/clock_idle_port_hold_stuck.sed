# hold read as 1 where it forces the port clocks, in one wrapper only, lane 0's second imaginary bank. The wrapper finds itself by its instance path when the simulation starts.
/^    wire clocks_forced = hold | clocks_on;/i\
    string mutated_wrapper = "u_lane[0].u_core.second_pair.u_bank_im_1";\
    string instance_path = $sformatf("%m");\
    bit mutated = 1'b0;\
\
    initial begin\
        if (instance_path.len() > mutated_wrapper.len())\
            mutated = instance_path.substr(instance_path.len() - mutated_wrapper.len() - 1, instance_path.len() - 1) == {".", mutated_wrapper};\
    end\

s/wire clocks_forced = hold | clocks_on;/wire clocks_forced = (hold | mutated) | clocks_on;/
