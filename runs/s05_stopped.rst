Sign-off S5: whole run on run 14, stopped
=========================================

The whole sign-off run on a kept copy of run 14's layout was started at 07:14 UTC with six cores while other
runs shared the machine. Lock, placement, design, size, structure and grid passed, and antenna, frozen and
rebuilt had nothing to judge. At about 07:25 the machine ran out of memory and the kernel ended the run's main
process (7.4 GB resident), with no verdict for the other checks. The next whole run must have the machine to
itself.
