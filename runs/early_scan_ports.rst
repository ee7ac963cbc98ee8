Scan ports in the functional modes
==================================

The early sign-off run of CI on the placed DEF of commit 4ac0d53 failed its
``constrained`` check::

    fail input_delay/mode_a: 16 inputs have no set_input_delay: scan_in[0], ...
    fail output_delay/mode_a: 16 outputs have no set_output_delay: scan_out[0], ...

and the same in ``mode_b``. Only the shift constraints timed the scan ports.
In the functional modes ``scan_in`` still meets the setup and hold checks of
the scan inputs, which ``scan_enable`` at 0 leaves in place, and ``scan_out``
follows the last flop of each chain.

A first fix put both on the core clock with no delay. At placement the flow
then read -142.8 ps in ``mode_a``, and -209.1 ps after the clock tree: the dfe
and ring chains' ports were timed between their own clocks and the core
clock. Sign-off's ``sdc`` check also wants a budget above 0 from the
configuration.

The fix that stands gives each scan port 100 ps on the clock of its chain's
domain (chains 0 to 13 core, 14 dfe, 15 ring) in both functional modes, as the
configuration's ``[[timing.port]]`` entries state, and the floorplan check
holds the chains to that order. The early run on the placed DEF of run R3
then passed ``constrained``, ``sdc``, ``exceptions`` and ``placement``.
