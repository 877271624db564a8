/^NETS /,/^END NETS/{
  /^    - .* ;$/{
    x
    /routed/{x;b}
    s/.*/routed/
    x
    s/ ;$/ + ROUTED M8 ( 10000 10000 ) ( 20000 * ) ;/
  }
}
