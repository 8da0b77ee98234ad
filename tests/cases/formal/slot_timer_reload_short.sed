# Reload the slot timer one cycle short after a flip or a clear
s/^      slot_timer_next = 3'(GROUPS - 1);$/      slot_timer_next = 3'(GROUPS - 2);/
