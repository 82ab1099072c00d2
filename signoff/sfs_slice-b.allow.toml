# Slice sign-off: exceptions of revision B only
#
# None: revision B reads the slice index and the colour bits of the tag in
# its noise-window mode, which revision A leaves unread.
