# Deletes every reference line of a sign-off timing table.
/^reference\t/d
