Event-camera feature module
===========================

The module computes edge and corner features from one or two event cameras
with a 5x5 convolutional spiking layer on one LFE5U-85F. Its documents are:

- `Specification <specification.rst>`__: neuron state, lanes, kernel store
  and dispatcher, resources and unit timing, accuracy and the protocol
  models.
- `Formats <formats.rst>`__: link, channel and output words, host commands
  and the register map.
- `Rates and buffers <rates.rst>`__: engine and hazard rates, queue sizes,
  the HyperRAM spill path, its load and timing, and the latency, link-loss
  and output budgets.
- `Operation <operation.rst>`__: images, stereo merge, source switch, link
  loss, resets and reboot.
- `Interface <interface.rst>`__: what is seen at the pins and registers, and
  the outcome wherever requests meet.
- `Design review <design_review.rst>`__: faults found in the plan, their
  fixes and covers.
- `Hand-off <hand_off.rst>`__: pins and banks, clocks, crossings with their
  routed delays, resets, floorplan and placement.
