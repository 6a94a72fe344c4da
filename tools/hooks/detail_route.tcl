# a route that has not converged in an hour is stopped, and the stage fails
set_deadline 3600
