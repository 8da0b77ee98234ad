# Reset the tag to 1 instead of 0
s/      out_tag <= '0;/      out_tag <= 3'b001;/
