# Two VIA12 one above the other on one M1 column of the first net routed on M2,
# with an M1 patch at the lower one, as the router left them on an XOR2 pin.
# The hold space marks the first such line of the NETS section as done.
/^NETS /,/^END NETS/{
  /^      NEW M2 /{
    x
    /done/{
      x
      b
    }
    s/.*/done/
    x
    s/^      NEW M2 /      NEW M1 ( 76653 57087 ) RECT ( -17 27 -9 47 )\
      NEW M1 ( 76653 57087 ) VIA12\
      NEW M1 ( 76653 57123 ) VIA12\
&/
  }
}
