# History row of reference 0 taken as row 3 in phase 5, without any bound, so that each band writes past the end of the lane's history
s/history_ref = (history_read >= 6'd3) ?/history_ref = (history_read > 6'd3) ?/
s/history_ref = reference_entry((history_read >= 6'd3) ? history_read\[1:0\] - 2'd3 : history_read\[1:0\]);/history_ref = (history_read > 6'd3) ? history_read[1:0] - 2'd3 : history_read[1:0];/
