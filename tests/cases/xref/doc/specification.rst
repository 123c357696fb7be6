Recorder specification
======================

The recorder records the sensor stream and plays it back.

Resets
------

Each domain has its own reset.

Read admission
--------------

The engine keeps these rules:

1. A READ is issued on an idle die.
2. A READ waits while the die programs.
