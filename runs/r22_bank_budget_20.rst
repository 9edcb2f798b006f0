r22: the bank with a 20 ps entry budget
=======================================

The bank alone was built again with 20 ps as the ``ent_`` minimum budget,
45 ps on ``rpt_ready``, 35 ps on ``core_rst_n`` and a 10 ps hold margin at the
tree stage. The hold buffers fell from 604 to 429 (22,857 cells), but those
after input ports stayed at 254, 194 of them on ``ent_data`` into
``u_input.tail``. A path through one of them shows why:

.. code-block:: text

   0.1419 ^ u_fill.remainder[0]$_DFF_P_/CLK    reference register, early
   0.1619 v input external delay               20 ps budget
   0.1786 v input219/Y                         port buffer
   0.1725 ^ u_input.tail[83]$_DFF_P_/CLK       capture, late
   0.1865   data required time                 with 8 ps uncertainty, 6 ps hold

Without its two hold buffers the path misses by 8 ps. The bank's constraints
count the early derate on the reference register against the late derate on
the capturing one over the whole bank tree, which flat timing takes back on
the part of the tree that both share. The first budgets had been taken from
arrivals at the port, which do not see that credit.

The budgets were therefore derived again from slack: for every path through a
bank input, flat hold slack at FF on the routed engine of r21 less the slack
of the same path in the bank alone at 0 ps (``ent_`` 31 ps at least, 67 ps
for half the paths). The bank was not signed off in this run.
