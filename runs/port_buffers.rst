Run 5 of both levels: port buffers and the scan output slew
===========================================================

Sign-off's slack and electrical groups were run on both routed levels. The slice passed slack
(setup 23.6 ps, hold 13.1 ps) and failed ``electrical:port_buffers``: ``cmd_valid`` and
``wr_valid`` met the enables of their clock gates with no buffer.

A port-buffer step after the design repair now gives every switching port a buffer (inputs
ahead of all loads, outputs behind their driver), kept from later repair by dont_touch. A
first try without dont_touch lost the two buffers to setup repair.

At the top, the SDC's query of the synchronisers used escaped brackets that the flat names do
not match (STA-0349), and shift mode failed because the ``core_rst_n`` bound, meant for the
asynchronous functional path, applied to the test bypass too (-5.9 ns). The query now takes
either form and counts the cells it finds, and the bound applies in func only. Electrical then
failed on a slew of 0.3435 ns at ``u_slice1/scan_out[4]`` (limit 0.32 ns): the slice's scan
output buffer stood at the last flop of the chain, up to 200 um from the pin. It now stands at
the port, and port buffers are BUFx4f.
