# Load a tag that differs from the group while out_valid rises
s/      out_tag <= term_group;/      out_tag <= term_group ^ 3'b001;/
