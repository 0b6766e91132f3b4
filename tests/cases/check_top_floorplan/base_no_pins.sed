# The PINS section lost, so the check cannot run.
/^PINS /,/^END PINS/d
