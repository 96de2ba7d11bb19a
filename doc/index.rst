Mouhoun-MDD
===========

Mouhoun-MDD is the SBE market-data decoder of the futures feed-handler NIC.
It merges two live feeds and a replay stream by packet sequence number and
decodes each message block into a 256-bit record. The documents are these.

* `Specification <plan.rst>`_, the design, its budgets, floorplan and clocking
* `Ports and registers <interface.rst>`_, everything seen at the ports and in
  the registers
* `Design review <design_review.rst>`_, the findings on the plan and the tests
  that cover them
* `Integration notes <integration.rst>`_, the hand-off views, pin order,
  clocks, resets and supply
* `Releases <release.rst>`_, each released commit, its sign-off runs, targets
  and open items
