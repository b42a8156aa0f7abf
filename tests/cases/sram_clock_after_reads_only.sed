# Port 0 clock runs in the cycle after a read but not after a write, so that a write followed by an idle cycle leaves the model's collision check unarmed
s/p0_selected <= p0_select;/p0_selected <= p0_select \& ~p0_we;/
