================================================
B2: Bench: refill starvation by spinning threads
================================================

While directed tests were added for the mutant check, a phase in which four
low-numbered threads spun on a local-memory flag never finished. The spinning
threads branch back every second instruction, so one of them always waited for
its first pair after a flush, and such requests went ahead of every other
refill. Among the rest the lowest thread number won. The thread that was to
set the flag never received a pair of its straight-line code, and every engine
livelocked.

A round robin inside each group was tried first. It cured the case with each
engine's loop in a bank of its own, but with all four loops in one bank each
engine is granted only about one cycle in four, some spinning thread waits for
its first pair in nearly every cycle, and the setter still starved. The fix now
in the RTL lets first-pair waiters go first but never twice in a row while
another thread wants a pair, with turns inside each group.

The ``local`` run keeps the hardest form of the case, every loop in bank 0.
The results are listed below.

====================================  ==============  ==============  ==============
Run                                   Fixed order     Turns only      Turns, no repeat
====================================  ==============  ==============  ==============
``local``, loops in one bank          watchdog        watchdog        pass
``local``, loops in separate banks    watchdog        pass            pass
``workload``, ``FIGURE mips``         502.7           507.2           496.1
====================================  ==============  ==============  ==============
