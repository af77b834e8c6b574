bank-place-1: first placement of the bank
=========================================

Run ``make bank-place`` with the bank RTL of commit 87f8ec6 (``HUM_DEPTH`` 24)
and the flow of commit 2bd061c, outline 133.92 um square, no timing repair
after placement.

Tool lines
----------

From ``build/bank/logs/stages/report_func_SS.log``::

   report: 3_3_place, mode func, corner SS, placement parasitics, ideal clock
   tns max -53229.21
   wns max -289.99
   Startpoint: req_reissue (input port clocked by clk)
   Endpoint: s0_payload[62]$_DFF_P_
      562.2  562.2 ^ input external delay
      119.7  712.4 ^ _20447_/Y (BUFx2_ASAP7_75t_R)
      144.3  856.7 ^ _20448_/Y (BUFx2_ASAP7_75t_R)
      129.8  986.5 ^ _20602_/Y (BUFx2_ASAP7_75t_R)
   report: utilization 50.9% of a 17862.2 um2 core

Diagnosis
---------

Placement is legal and every endpoint is constrained. 640 endpoints fail
setup at SS. The worst start at ``req_reissue`` and ``fill_valid``, which
select between the request, re-issue and fill words in front of the B0
register, so the bank's 375 ps share of the port budget carries an input
buffer, a 75-bit fanout and the select. The next are the re-issue offer's
oldest-entry choice (-189 ps, register to register) and the tag macro's
output into the pseudo-LRU update (-70 ps). Hold is -6.8 ps at FF on a data
macro's write data, before any hold repair. Utilization is 50.9% at
placement, before the tree, repair and hold buffers, against 52% for the
routed bank.

Follow-up
---------

Register every bank input as it comes and make the select inside B0,
pipeline the re-issue choice, write the pseudo-LRU a cycle later with a
bypass, add setup repair after placement, and grow the outline to
137.16 um (bank-place-2).
