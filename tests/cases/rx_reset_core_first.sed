# The core's reset synchronizers take rst_core_n straight from the pin and the audio link takes the core's own reset, so the core enters reset while rx still takes words
/^    reset_sync u_core_reset (/,/^    );/s/\.rst_n     (core_reset_request_n)/.rst_n     (rst_core_n)/
/^    link_reset u_core_link (/,/^    );/s/\.pin_rst_n   (core_reset_request_n)/.pin_rst_n   (rst_core_n)/
/^    link_reset u_audio_link (/,/^    );/s/\.other_rst_n (rst_core_n)/.other_rst_n (core_rst_n)/
