# Answer every core reset request at once
s/^      reset_ack <= reset_seen;$/      reset_ack <= 1'b1;/
s/^    reset_ack <= reset_seen;$/    reset_ack <= 1'b1;/
