===========
iowaite-ime
===========

iowaite-ime is the inline memory encryption and integrity engine of one DDR5 subchannel. It
encrypts each 64-byte line written to memory with AES-128 in counter mode, tags it with a 32-bit
polynomial MAC, and checks and decrypts the lines read back. It is hardened as one flat level in
ASAP7 at 1.41 GHz, with one keystream lane.

- `Specification <specification.rst>`_: units, memories, ordering rules, floorplan, clocking,
  resets, power, test and the protocol models, with the main sizes and margins derived.
- `Interface specification <interface.rst>`_: ports, formats, the cryptography, the memory
  image, ordering outcomes, the register map and the resets.
- `Integration notes <integration.rst>`_: outline, pins, clocks, port timing, power, resets,
  scan and the hand-off views, with the figures as built.
- `Release notes <release.rst>`_: the contents of the hand-off, how to rebuild it, its known
  limits and open items.
- `Design review <design_review.rst>`_: the faults found in the plan and by the protocol models,
  their fixes and the tests that cover them.
