# Let RUN and CLEAR in after a core reset without waiting for the fabric's answer
s/^    else if (!run_synced && !reset_waiting)$/    else if (!run_synced)/
s/^      if (!reset_waiting)$/      if (1'b1)/
