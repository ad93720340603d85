Bank input pins: setup against hold
===================================

The bank read and write pins of ``vec_part`` go straight to the macro pins.
The constraints give them 700 ps of input delay at most and 0 ps at least,
counted from the mean register clock arrival. At SS the path from the pin to
the macro then has 1000 - 700 - 30 (uncertainty) - 50 (macro setup), less
about 20 ps of derate on the clock branches, which is about 150 ps from the
pin. At FF the macro wants 50 ps of hold and 8 ps of uncertainty, and the
derates and the macro's own clock branch add about 10 ps, so the path needs
about 70 ps there. Buffers are about 2.5 times slower at SS than at FF, so
70 ps of padding at FF costs about 170 ps at SS, more than the 150 ps that
setup allows.

::

  setup, SS:  bank_wr_data[49] -> g_bank[1]/wdata_in[17]: 4 hold buffers, 179 ps from the pin, slack -27.8
  hold, FF:   bank_wr_data[59] -> g_bank[1]/wdata_in[27]: 3 hold buffers, 39 ps from the pin, slack -27.6

Repair pads hold only as far as setup allows and then stops, so the routed
partition keeps the hold miss (-26.5 ps on the latest run, on the write data
and read address pins of the outer banks). Moving the banks' clock earlier
or later trades one check against the other almost one for one, because the
tree scales between corners as the buffers do.

This is a budget question, not a layout one. Either the bank inputs get a
least input delay that stands for the top's launching register and wire
(some 30 ps at FF would close it), or the time inside the partition grows,
which the top gives up. Until one of these is decided, the partition's hold
at these pins stays open.
