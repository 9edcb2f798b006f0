# No repair of nets into or over hardened blocks against switching
# neighbours: the sign-off sets no limit on it. Kept in the database.
set_signoff_parts -noise_cures 0
