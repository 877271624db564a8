s/^    \.advance (fire & class_grant\[1\]),$/    .advance (1'b0),/
