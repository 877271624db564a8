/^ *- spare_g24_tie_lo /{
  :net
  /;$/!{
    N
    b net
  }
  d
}
/^ *- spare_g24_[a-z0-9]* /d
