s/^    \.advance (fire),$/    .advance (1'b0),/
