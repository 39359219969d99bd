s/^\(    if (accept & ~\)drop_mode_n\( & fabric_run) begin\)$/\1drop_mode\2/
s/^\(      else if (accept & ~\)drop_mode_n\( & (beat_region == r\[0\]))\)$/\1drop_mode\2/
s/^\(      beat_space\[r\] = \)drop_mode_n$/\1drop_mode/
