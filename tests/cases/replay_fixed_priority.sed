s/^    \.advance (replay_load),$/    .advance (1'b0),/
