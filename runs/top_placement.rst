First placement of the top
==========================

Run ``top-first-placement``: ``make place-top`` on the top before the hold-queue timing fix, with
the partition's abstract written from its placement (slow corner only, 10% derate).

.. code-block:: text

   setup_wns_ps -49.6
   setup_tns_ps -6860
   Startpoint: u_queue.head_q ... Endpoint: u_queue.head_entry_q ...

The worst paths all lay in the hold queue's head lookup, the same chain that synthesis had flagged
(``first_synthesis``). After the rework of the queue and tracker (``a9be595``) and with 48 tracker
entries, the same flow placed the top at +31.9 ps, and at +35.2 ps on the final floorplan
(``pin_band``).

What was not checked at placement: hold, the shift mode, and the partition's views at corners other
than the slow one.
