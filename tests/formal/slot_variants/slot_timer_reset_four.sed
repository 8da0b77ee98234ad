# Reset the slot timer to 4 instead of 0
s/^      slot_timer  <= '0;$/      slot_timer  <= 3'd4;/
