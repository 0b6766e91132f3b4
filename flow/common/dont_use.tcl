# The flow sets its barred cells only in some stages, so repairs in the
# others get them here.
set_dont_use $::env(DONT_USE_CELLS)
