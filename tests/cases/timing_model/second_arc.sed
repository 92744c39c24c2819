# Repeats the clock-to-output arc of bank0_mask[49], so that the pin holds
# two arcs of the same type from clk
/pin("bank0_mask\[49\]")/,/^    }$/{
  /^      timing() {$/,/^      }$/{
    H
    /^      }$/{
      p
      x
      s/^\n//
    }
  }
}
