Brail-IFU
=========

Brail-IFU is the clause fetch and prefetch unit of a mobile GPU shader core,
built on ASAP7 at 900 MHz from eight identical slices and a top level.

These are the documents:

- Brail-IFU specification, with the units, pipelines, floorplan, clocking,
  power and scan of both levels
- Brail-IFU interface, with the ports, protocols and registers as seen from
  outside the block and the slice
- Brail-IFU integration, with what you need to place, supply, clock, reset and
  test the block in the core
- Design review, with the faults found in the plan and the test or run that
  covers each
