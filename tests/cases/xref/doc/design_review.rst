Design review
=============

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
   * - DR-1
     - A read cut into a program chain. See Recorder specification, section Read admission, rule 2.
   * - DR-2
     - A reset lost the journal (Recording index, section Journal).
