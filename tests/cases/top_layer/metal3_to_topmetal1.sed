# The first Metal3 segment of a signal net, moved to TopMetal1
/^NETS /,/^END NETS/{
  /^ *NEW Metal3 ( [0-9]* [0-9]* ) ( /{
    x
    /moved/{
      x
      b
    }
    s/.*/moved/
    x
    s/NEW Metal3 /NEW TopMetal1 /
  }
}
