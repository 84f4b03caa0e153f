# Ideal clocks

# Leave every clock ideal
set clocks ideal
