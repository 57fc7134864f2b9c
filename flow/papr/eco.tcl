# Vasteras-PAPR ECO

# No stage sources this file yet. Changes to a frozen database go here as commands on that
# database, so that the frozen scripts stay as they are.
